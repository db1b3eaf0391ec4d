SRAM clocks behind capture gates in the 3 um halo trial
=======================================================

The trial in "VSS drop in the west opening" (the flow of ``6780322`` with the SRAM grid's north-south halo
cut from 4 to 3 um) gave a final netlist that failed the workload bench in the power check. The cause is
in the layout flow. The SRAM clock balance hung five of the 14 SRAM clock buffers on tree nets below
capture clock gates (four of them the SRAM's own), so those SRAMs were clocked only while the gate was
open. Their writes were lost and their reads came back stale. The design and the gate-level simulation
are not at fault.

Reproduction
------------

We rebuilt the trial in a separate work tree from ``6780322``, with only the halo changed and the
synthesized netlist of the committed build, at 8 threads. The route stage read setup +0.410 ns and
fast-corner hold +0.033 ns, and the tree log had CTS-0934 and CTS-0946 with a latency of 2.09 to
2.23 ns, as in the first trial. A second build of the same stages at 4 threads gave a byte-identical
routed DEF. ``signoff run --only power`` failed as before::

    ERROR power        0 of 1 items passed, 161 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL: 37 errors, first at cycle 5857
    ERROR cycle 5857: beat 0 mismatch
      expected 000014cb7000b9b01: estimate mover 0 valid 1 velocity 2971 position 1.29966 (0x00014cb7) ...
      got      000014c45000b8201: estimate mover 0 valid 1 velocity 2946 position 1.29792 (0x00014c45) ...

The power check exports a netlist from the final DEF, folds every buffer and inverter away (a whole
clock tree becomes one event) and runs the bench in Verilator with no cell delays. Clock gates stay as
latch models and the SRAMs use the kit's behavioural models. The run starts from zeros, while the
gatesim check starts from three random states and from all ones. Because the tree is folded, the deeper
buffer-only tree of the trial cannot change the order of events in this simulation. Only logic on a
clock path can. The same command's equiv and gatesim checks also fail on this netlist::

    FAIL  equiv        5 of 6 items passed, 88 s
            fail macros: 7 of 4128 macro inputs differ from the synthesised netlist: u_state_3.u_macro/A_CLK,
            u_state_3.u_macro/B_CLK, u_state_2.u_macro/A_CLK, u_state_2.u_macro/B_CLK, u_noise_2.u_macro/A_CLK and 2 more
    FAIL  gatesim      11 of 22 items passed, 134 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: 46 errors, first at cycle 6089

Trace against the RTL
---------------------

We bound a small monitor into the three SRAM models and ran the workload case on the RTL and on the
trial's netlist with the same bench, simulator and start. It printed every port of every SRAM 2 ns after
each rising edge of the bench clock, together with the number of clock edges that the SRAM itself had
seen in that cycle. The two runs were compared cycle by cycle:

- The clock pins of ``u_noise_0``, ``u_noise_1`` and ``u_noise_2`` saw an edge in 128 of the run's
  5,908 cycles, and those of ``u_state_2`` and ``u_state_3`` in 558. Every other SRAM saw one in
  every cycle, as in the RTL run.
- The first lost access is the noise map load at cycle 2,070: ``u_noise_0`` is asked to write
  ``fffd0007fff8000f`` at address 0, and its enables, address and data pins carry exactly the values of
  the RTL run, but it gets no edge.
- The first wrong read data is at cycle 5,305 (``u_state_2`` port A at address 1, 0x00000040 in the RTL
  against 0x00000000 in the netlist), and the noise maps read wrong data from cycle 5,325 on.
- The first wrong estimate leaves the block at cycle 5,857.

The clock path of ``u_noise_0`` explains it. Its pin is reached through eight tree buffers, then the
capture gate of the neighbouring ``u_noise_1`` (``u_noise_1.u_capture_gate.u_cell``, a
``sg13g2_slgcp_1``), then two buffers of that gate's branch and its own ``macro_clock_9``, 12 cells in
all. Its first address register (``address_q[0]``) sits 13 buffers from ``clk`` with no gate. Its
read-capture registers sit behind its own capture gate, also 12 cells from ``clk``. The balance found
the SRAM pin 20 ps from the middle of its registers' arrivals there, so it kept that net.

Cause
-----

``flow/clock_balance.tcl`` moves each SRAM clock buffer to the tree net whose arrival puts the SRAM in
the middle of its registers' arrivals. Its candidates are the outputs of every ``clkbuf_*`` cell with
eight loads or fewer and an uninverted ``core_clk`` arrival. The branches below the capture gates and
the Kalman stage gates are built by the same tree builder, so their buffers pass both tests. The capture
registers sit on those branches and pull the middle of the range later, which makes a branch net just
below a gate a good match. ``first_tap`` in ``flow/cts.tcl`` has the same gap. With the 4 um halo the
choices happened to fall on the free-running tree. With 3 um the tree was built of other buffer
families, the arrivals moved, and five buffers landed below gates.

To show the cause, we moved only the seven affected clock pins back to the root clock in the trial's
simulated netlist and left everything else as it was. The workload bench then passed from seeds 1 and 2
and from a random start.

Fix
---

The balance must take its taps from the free-running clock only. We added a test to both places that
walks back from a candidate net through buffers and inverters and accepts it only if it reaches the
``clk`` port. The balance also stops with an error if a buffer would end below a gate. We rebuilt the
trial with this change (4 threads). The tree is unchanged (same latency in the log), every SRAM clock
buffer now hangs on a ``clknet_*__f_clk`` net within 24 ps of its registers' middle, and the sign-off
command's power, gatesim and equiv checks pass::

    PASS  equiv        6 of 6 items passed, 56 s
    PASS  gatesim      22 of 22 items passed, 203 s
    PASS  power        3 of 3 items passed, 266 s
    figures: power_mw=148.15

Note that the cts stage does not list ``flow/clock_balance.tcl`` among its inputs, so a change to that
file alone does not rebuild the tree.

Check
-----

``scripts/check_macro_clocks.tcl`` reads a routed DEF (``CHECK_DEF``) or a netlist (``CHECK_NETLIST``)
and follows each ``A_CLK`` and ``B_CLK`` back to the ``clk`` port. A pin fails when the way passes a clock
gate or any cell other than a buffer or inverter, when it ends at an undriven net or an open pin, or
when it holds an odd number of inverters. For every pin it also prints the cells from ``clk`` beside the
range of its registers (those that drive its inputs or capture its read data). A missing input or a
layout without SRAM clock pins stops it with an error.

============================================  ============  ===========================================
Input                                         Result        Summary line
============================================  ============  ===========================================
Trial netlist (routed, 3 um halo)             FAIL, exit 1  13 of 20 pins on the free-running clock
Trial routed DEF                              FAIL, exit 1  13 of 20 pins on the free-running clock
Signed-off layout of ``6072451``, final DEF   pass          20 of 20 pins, 10 to 12 cells from clk
and its exported netlist                                    (registers 10 to 13)
Trial rebuilt with the fix, routed netlist    pass          20 of 20 pins, 10 to 13 cells from clk
Signed-off DEF, case ``gated``                FAIL, exit 1  18 of 20 pins (``u_state_3`` behind
                                                            ``u_lin_0.u_capture_gate.u_cell``)
Signed-off DEF, case ``inverted``             FAIL, exit 1  19 of 20 pins (``u_state_3.u_macro/B_CLK``:
                                                            5 inverters, so it is clocked on the
                                                            falling edge)
Routed layout of ``e1a0cb3`` (build folder,   FAIL, exit 1  8 of 20 pins: ``u_state_0`` to ``u_state_2``,
routed netlist)                                             ``u_queue_1``, ``u_noise_1``, ``u_noise_3``,
                                                            ``u_lin_2`` and ``u_lin_3`` behind gates
============================================  ============  ===========================================

The two cases are made by ``tests/layout_checks/macro_clock_cases.tcl`` from any routed DEF. The layout
of ``e1a0cb3`` (3 um halo and the 56% outline) has the same fault in more SRAMs, one of them
(``u_state_0``) below the gate of Kalman stage 4, so it will fail the same way until the fix is in its
flow.

Before and after
----------------

===============================================  ======================  ======================
Figure                                           Trial as built          Trial with the fix
===============================================  ======================  ======================
SRAM clock pins on the free-running clock        13 of 20                20 of 20
Sign-off equiv, macro inputs                     7 of 4128 differ        all 4128 proved
Sign-off gatesim, final netlist                  0 of 11 tests pass      11 of 11
Workload bench in the power check                37 mismatches           pass, 148.15 mW
Route stage, setup slow / hold fast              +0.410 / +0.033 ns      +0.641 / +0.062 ns
Project skew check, related / SRAM (slow)        181 / -140 ps, pass     208 / -162 ps, FAIL
===============================================  ======================  ======================

Open items
----------

- The fixed trial fails the project's skew check: related skew 208 ps (limit 200) between two
  ``u_stream_out`` registers, and ``u_lin_2`` 162 ps early against ``u_lin_2.data_q[0]`` (limit 150).
  ``u_lin_2``'s buffer is on the same tree net in both layouts. The difference was not traced.
- The fix has not been run on the flow of ``e1a0cb3``, and no whole sign-off run was made on the fixed
  trial. Its IR drop was not measured.
- The first trial's DEF was not kept, so we could not compare its hash with the rebuild. Its route
  figures and the bench's error count and first cycle match.
- The monitor and the patched simulation were one-off runs and are not part of the project.
