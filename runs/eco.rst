Metal-only ECO: estimate-valid gated with the sensor-fault flag
===============================================================

The ECO clears the estimate-valid bit at the east port on the estimate beats of a frame with a sensor fault. The
frozen layout already holds the output registers of the valid bit, the fault flag and the status flag, and spare
groups beside them, so the change is three spare cells rewired on the routed database (``make eco``, which runs
``flow/eco.tcl``)::

    eco: spare_107_inv (sg13g2_inv_1) 13.8 um from the port buffer
    eco: spare_eco_nor2b (sg13g2_nor2b_1) 15.3 um from the port buffer
    eco: spare_107_nor2 (sg13g2_nor2_1) 8.4 um from the port buffer
    eco: 8 nets touched, 5 of them had wires

The status register stands in the spine, 750 um from the east edge, but its net already runs to the status and
``tlast`` port buffers there, so ``nor2b`` taps it beside them. The ``and2`` and ``inv`` of the group placed for this
ECO were moved 210 um north and south by legalization when the spares went in, so the nearest ``inv`` and ``nor2``
of a grid group were taken instead, and the gate became ``nor(!valid, nor2b(status, fault))``.

The router redrew the eight touched nets with no violation (one jumper for an antenna), and the cells, their places
and the clock tree are unchanged. On the ECO stage's own extraction the new path has 2.455 ns of setup slack at the
slow corner (from ``valid_flag_q`` through the three cells to ``m_axis_tdata[0]``) and 0.225 ns of hold at the fast
corner, and the block's worst slacks did not move:

==============================  ============  ============
Figure (route stage timing)     Before        After ECO
==============================  ============  ============
Setup, func, slow               +0.565 ns     +0.574 ns
Hold, func, fast                +0.069 ns     +0.069 ns
Setup, shift, slow              +1.082 ns     +1.117 ns
Cells added, removed, moved     0             0
Detailed-route violations       0             0
==============================  ============  ============

Function
--------

The patch in ``eco/`` changes the stream output's RTL, the model (an estimate beat of a frame with a sensor fault
carries a low valid bit, while the status beat's count of valid estimates stays the count before the gate) and the
bench's case folder. The model with the patch writes new expected beats for two of the eleven runs, ``fault_last``
(512 beats differ) and ``mixed`` (160), and the others are unchanged. The ECO's cases were run against the
unpatched RTL once, to see that they catch a missing ECO::

    FAIL  bench        12 of 14 items passed, 18 s
          fail run/test=fault_last: BENCH FAIL: 37 errors, first at cycle 7214
          fail run/test=mixed: BENCH FAIL: 32 errors, first at cycle 5857

With the patch all eleven runs pass (``signoff run signoff/rubellite_tpe_eco.toml --only lock,design,bench``).

Base layers
-----------

``make check-xor`` compares the pre-ECO and ECO GDS files on every layer except Metal1 to Metal5 and Via1 to Via4::

    xor_base_layers: pass, 0 of 16 base layers differ, top cells rubellite_tpe and rubellite_tpe

A first sign-off configuration listed Metal1 to Metal5 under ``[frozen] layers``, which freezes those layers rather
than freeing them, and its ``frozen`` check failed on the ECO's own wires; the list was removed, since
``base_layers`` already holds every layer below the wiring.

Sign-off
--------

The whole ECO sign-off (``signoff run signoff/rubellite_tpe_eco.toml --record``, 43 minutes, on the ECO layout
built from commit ``e108f02``) passed, and its figures are recorded under ``rubellite_tpe_eco`` in ``signoff.csv``::

    SIGNOFF PASS rubellite_tpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    frozen: ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
    goals: bench_frame_cycles 712 (at most 900); cells_added, cells_removed, cells_resized, cells_moved 0 (at most 0)
    drop/VDD: 0.8575 %, drop/VSS: 1.5366 % (at most 1.6)
    setup/func/slow_1p08V_125C: 0.48278 ns; hold/func/fast_1p32V_m40C: 0.022731 ns

Equivalence was proved against the patched RTL synthesized again (40,059 cells, ten more than the frozen RTL's
synthesis), and the sign-off figures are those of the block before the ECO within 0.1 ps of slack and 0.01 mW of power.

Whole run from a clean checkout
-------------------------------

A fresh clone at commit ``6072451`` with an empty build folder and an empty ``HOME`` ran ``make final eco eco-synth``
(about an hour, beside another sign-off run) and then ``make signoff`` (79 minutes), which found every stage up to
date and ran both whole sign-off runs and the project's checks. The routed DEF and the ECO's DEF were the same, byte
for byte, as those of the work tree. Its end::

    SIGNOFF PASS rubellite_tpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rubellite_tpe_eco: 31 passed; not applicable: rebuilt, levels, faults
    check_utilization: pass, synthesized 54.43% (56 +- 2), layout 61.99%
    check_clock_skew: pass, slow insertion 1.37 to 1.59 ns (mean 1.47), skew 223 ps, related 162 ps, macro +124 ps; ...
    check_decap: pass, decap 88.6% of the free row space (at least 60%), 88.6% of decap and fill
    check_spares: pass, 725 spares in 121 groups, 1.40% of 51654 instances (0.8 to 1.5%), ..., worst distance 89.0 um (100)
    RESET CHECK PASS: 1260 cycles, every control output known        (RTL, routed netlist and ECO netlist)
    SCAN SHIFT PASS                                                  (routed netlist and ECO netlist)
    xor_base_layers: pass, 0 of 16 base layers differ, top cells rubellite_tpe and rubellite_tpe
    ci: 7 passed, 0 failed

The ECO's record check passed against the figures recorded before. The hand-off views (``make views``) were added
after this run; they read the same ECO database, and the routed DEF and the ECO's DEF came out the same again when
the stages ran anew for them.

On the 56% outline
------------------

The ECO was built again on the layout of the new outline with ``make eco``. The nearest unused spares of the port
buffer of ``m_axis_tdata[0]`` were ``spare_eco_inv`` (14.2 um), ``spare_eco_nor2b`` (11.8 um) and ``spare_26_nor2``
(44.7 um), and nine nets were touched, six of them with wires. Detailed routing ended clean and the base-layer XOR
found 0 of 16 layers different.

The first whole run of the ECO, in the fresh clone of ``3c5f850``, failed one electrical item::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_stream_out.status_q$_DFFE_PN0P_/Q 317.5 fF (at most 300)

The status register sits in the spine and its net runs through the east opening to the port buffers of
``m_axis_tuser[1]`` and ``m_axis_tlast``. The ECO gave that net the gate's pin and destroyed its wiring, and the router
drew it anew on a longer way: the layout flow's extraction read 0.149 pF before and 0.274 pF after. The ECO now takes
the status flag from the net between the port buffer of ``m_axis_tuser[1]`` and its pin, which the script checks is
driven through buffers from the status register. The register's net keeps its wiring (0.149 pF), and the port net
gains 0.8 fF. The equivalence check sees the same function through the buffer.

That first fix took the flag from the port net of ``m_axis_tuser[1]`` itself. Its whole run passed (SIGNOFF PASS, 32
checks), but the views check then read ``m_axis_tdata[0]`` from the timing models 1.2 ns later than sign-off, since a
model cannot describe internal logic on a port net, and failed. The ECO now takes the flag from the net that feeds the
port buffers of ``m_axis_tuser[1]`` and ``m_axis_tlast`` (driven by a channel feed beside the pins, 0.176 pF with the
gate's pin), which the script checks is a buffered copy of the status register and not the register's own net. At
``42ec71c``, on the work tree's build, the release run of the ECO gave::

    SIGNOFF PASS rubellite_tpe_eco: 33 passed; not applicable: levels
    setup/func/slow_1p08V_125C 0.30107 ns; setup/shift/slow_1p08V_125C 0.016314 ns; hold/func/fast_1p32V_m40C 0.060328 ns
    drop/VDD 0.79417 %, drop/VSS 0.74925 %
    xor_base_layers: pass, 0 of 16 base layers differ
    check_views: pass, the models' port slacks at the top within tolerance of sign-off in both modes at both corners

and the reset check and the scan shift passed on the ECO's netlist.

Release 1.1
-----------

On release 1.1's layout (the clock tree trimmed on sign-off's parasitics, the layout stages' estimates on sign-off's
corners) the route stage's repair put no channel feed between the status register and the port buffer of
``m_axis_tuser[1]``: the register's own net (``net44536``, seven pins) drives that buffer. The script, which had
refused the register's own net, stopped there, and now takes the flag from the net that feeds the port buffer where the
register drives it directly, and from the buffered copy where a feed lies between them (commit ``873d793``). The
nearest unused spares were ``spare_eco_inv`` (15.3 um), ``spare_eco_nor2b`` (19.2 um) and ``spare_26_nor2`` (55.3
um), and nine nets were touched, six of them with wires. In release 1.1's run (``make signoff`` in a fresh clone of
``5f17be7``) the ECO's sign-off passed (SIGNOFF PASS, 33 checks, every capacitance item among them), the base-layer
XOR found 0 of 16 layers different, the views check passed, and the reset check and the scan shift passed on the
ECO's netlist; its release run at ``5f17be7`` on the work tree's identical layout passed too (SIGNOFF PASS, 33
passed).

Release 1.3
-----------

Release 1.3 is laid out anew from the mended frame control. Its hold repair put a delay cell (``hold51020``,
``sg13g2_dlygate4sd3_1``) between the port buffer of ``m_axis_tdata[0]`` and the port, where release 1.2 had a
buffer, so the script found no buffer chain back to the valid register and stopped. It now follows delay cells as
well as buffers, and the gate still goes in front of the port buffer that reads the valid register. The status flag
came from ``channel_refeed_net_38``, and the nearest unused spares were ``spare_eco_inv`` (16.7 um),
``spare_eco_nor2b`` (23.0 um) and ``spare_26_nor2`` (40.1 um); nine nets were touched, six of them with wires. The
patch in ``eco/`` applies to the release 1.3 RTL, model and testbench unchanged, and the patched model's cases
include the new cases that later runs play after their first.

Release 1.2.1
-------------

Release 1.2.1's layout differs from release 1.2's by twelve more trim pads and the nets routed again around them,
so the script took the same path: the status flag from ``channel_refeed_net_24``, and ``spare_eco_inv`` (14.3 um),
``spare_eco_nor2b`` (15.8 um) and ``spare_26_nor2`` (45.3 um), nine nets touched, six of them with wires. The bench
case folder of the patched model now holds twelve runs, ``segments`` among them, and all pass.

Release 1.2
-----------

On release 1.2's layout the trim's hold repair put a buffer (``hold57997``) between the port buffer of
``m_axis_tdata[0]`` and the port, so the script found no buffer on the valid register's output at the port and
stopped. It now follows the buffers back from the port to the one that reads the valid register and rewires that
buffer's input, which keeps the hold buffer in the path. The status flag came from a buffered copy behind a channel
feed (``channel_refeed_net_24``), and the nearest unused spares were ``spare_eco_inv`` (14.3 um), ``spare_eco_nor2b``
(15.8 um) and ``spare_26_nor2`` (45.3 um); nine nets were touched, six of them with wires. The patch in ``eco/``
applies to the release 1.2 RTL unchanged, since ``tpe_stream_out`` was not touched. In the record run the ECO's
sign-off passed (SIGNOFF PASS, 32 checks and the record renewed), the base-layer XOR found 0 of 16 layers different,
and the reset check and the scan shift passed on the ECO's netlist. The equivalence check noted that 190 of 27,525
compare points (the arctangent lane's ``step11_q`` bits, now behind the stage-11 gate) rest on 20,000 random cycles
rather than a proof; the check passed with that note.
