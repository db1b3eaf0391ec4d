Layout checks seen to fail
==========================

Five targets of the requirements are not measured by the sign-off command: utilization as the
plan defines it, the clock tree's skew around the SRAMs, the decap share of the free rows, the
spare-cell groups, and the base-layer XOR that the metal-only ECO must pass. Each has a script in
``scripts/`` and a make target, and ``make project-checks`` runs all five and counts the passed
and failed ones. Every script prints one summary line with its figures and exits with 1 on a
miss. A missing or empty input, a DEF or netlist that the reader rejects, a cell without a view or
a timer report that cannot be parsed stops it with an error, which also exits with 1.

The routed and filled layout did not exist yet, so each check was run at commit ``3b05249`` on
the placed DEF (``build/flow/place/place.def``, run ``place-52f5528``) and on copies of it that
the scripts in ``tests/layout_checks/`` build. Those copies and the small GDS files stay in the
build folder.

Checks and limits
-----------------

===================  ===================================  =========================================
Make target          Limit                                Where it comes from
===================  ===================================  =========================================
check-utilization    Synthesized netlist at 56 +- 2%      Requirements, Floorplan and power (56%
                     of the core outside the macros;      at the start); the plan, Sizes, for the
                     the layout's figure is reported      definition
check-clock-skew     200 ps between sinks that share a    The plan, Clocks, modes and resets
                     data path, 150 ps between an SRAM    (250 ps setup uncertainty); both bounds
                     clock pin and its own registers,     are ours, well inside it
                     at the slow and fast corners
check-decap          Decap in at least 60% of the free    Requirements, Targets
                     row space
check-spares         Spares 0.8 to 1.5% of instances,     Requirements, Targets ("about 1%"; the
                     inputs tied, outputs free, every     range is ours)
                     cell within 100 um of a group
check-xor            No difference on any layer but       Requirements, Targets (base layers
                     Metal1 to Metal5 and Via1 to Via4    match the pre-ECO GDS)
===================  ===================================  =========================================

Utilization counts each synthesized flip-flop at the size of the scan flop that replaces it,
over the die's core less the 14 macros, as the plan's sizing did. The layout's figure counts
every standard cell that holds logic (buffers, clock tree, ties and hold cells included) and
leaves out fill, decap, taps, antenna diodes and the spare groups, so it shows what layout added
to the synthesized logic.

The skew check reads the DEF with the functional constraints and propagated clocks, takes the
layout's SPEF where there is one (otherwise the placement estimate, which the summary names), and
removes the 5% derates so that the figures are the tree's own. For every register clock pin and
every ``A_CLK`` and ``B_CLK`` it reads the arrival of the rising edge at each corner. Sinks share a
data path when a combinational cone joins a launching sink's output to a capturing sink's data,
scan or reset input. The worst such pair is the related skew, both ways (late launch for setup,
early launch for hold). The 150 ps bound applies between each SRAM clock pin and the registers
that drive its inputs or capture its read data through buffers alone, because the read data
arrives 5.3 to 6.6 ns after the clock and the inputs need up to 1.03 ns of hold (the plan,
Memories). Insertion delay and the skew over all sinks are reported at both corners and not
judged.

Free row space is the row area, less rows under hard placement blockages and macros, less every
standard cell that is neither fill nor decap. Spare groups are named ``spare_<group>_<cell>`` with
a number or a word as the group. A spare input must be on a tie cell or a supply, except a spare
flop's clock, which may come from the clock network. A group's centre is the mean of its spares'
centres, and distance is measured from each cell's centre.

Runs
----

==========================================  ===========================================  ======
Input                                       Summary line (shortened)                     Exit
==========================================  ===========================================  ======
Placed DEF, synthesized netlist             utilization pass, synthesized 55.90%,        0
                                            layout 59.65%
Netlist with 1,000 cells instantiated       utilization FAIL, synthesized 60.25%         1
twice (pins open)
Netlist with one ``sg13g2_nand2_7``         ``[ERROR ORD-2013] instance _33113_ LEF      1
                                            master sg13g2_nand2_7 not found.``
Placed DEF with one ``sg13g2_nand2_7``      ``[ERROR ODB-0421] DEF parser returns an     1
                                            error!`` (utilization and decap)
Placed DEF, no tree                         skew FAIL, slow related 15312 ps, macro      1
                                            -6735 ps
Placed DEF with a plain tree                skew FAIL, slow related 829 ps, macro        1
(``clock_tree_case.tcl``)                   -609 ps; fast related 488 ps, macro -377 ps
A SPEF that does not exist                  ``CHECK_SPEF: ... is missing or empty``      1
Placed DEF                                  decap FAIL, 0.0% of the free row space       1
Filled with fill cells alone                decap FAIL, 0.0%                             1
Filled with decap first, then fill          decap pass, 89.7%                            0
Placed DEF                                  spares FAIL, no spare group                  1
203 groups at the cell centroid of each     spares pass, 406 spares, 0.86%, worst        0
100 um square (``spare_cases.tcl`` good)    80.9 um
Every third group kept (sparse)             spares FAIL, 0.28%, worst 273.7 um           1
Nine groups in the spine removed (far)      spares FAIL, worst 199.4 um, 964 cells out   1
                                            of reach
A nand2 input left open                     ``fail spare_g1_nand2_0/B is open``          1
A nand2 input on ``frame_strobe``           ``fail spare_g1_nand2_0/B is on              1
                                            frame_strobe, driven by port frame_strobe``
A spare flop clocked from ``frame_strobe``  ``fail spare_g1_dfrbp_0/CLK is on            1
                                            frame_strobe, ...``
A nand2 output on a functional register     ``fail spare_g1_nand2_0/Y drives             1
                                            u_frame_ctrl.strobe_q$_DFF_PN0_``
GDS pair, a Metal2 wire and a Via1 added    xor pass, 0 of 5 base layers differ          0
GatPoly of a cell moved by 10 nm            ``fail GatPoly.drawing 5/0: 200 polygons,    1
                                            2.200 um2``
An Activ fill shape removed                 ``fail Activ.filler 1/22: 1 polygons``       1
A TopMetal1 strap widened                   ``fail TopMetal1.drawing 126/0``, one        1
                                            polygon of 16 um2
Full-size GDS of the filled case (placed,   xor pass, 0 of 13 base layers differ, in     0
no wires) against itself                    54 s
The same with one nand2 moved by 0.48 um    ``fail Activ.drawing 1/0: 4 polygons``,      1
                                            GatPoly, Cont and pSD alike, in 67 s
Default paths, before the final layout      each check: ``... is missing or empty``;     1
exists (``make project-checks``)            ``ci: 0 passed, 5 failed``
==========================================  ===========================================  ======

The cases were built with::

    env CASE=good CASE_DEF=build/flow/place/place.def CASE_OUT=build/checks/cases \
        openroad -no_splash -exit tests/layout_checks/spare_cases.tcl
    env CASE=decap ... openroad -no_splash -exit tests/layout_checks/decap_cases.tcl
    env CASE_DEF=... CASE_OUT=... openroad -no_splash -threads 3 -exit tests/layout_checks/clock_tree_case.tcl
    python3 tests/layout_checks/xor_cases.py build/checks/cases/xor

and each check was run with its make target and the path variables (``FINAL_DEF``,
``CHECK_NETLIST``, ``CLOCK_DEF``, ``CLOCK_SPEF``, ``PRE_ECO_GDS``, ``ECO_GDS``) pointed at them.

The full-size GDS was written by KLayout's DEF reader from the decap-filled case with the kit's
cell and SRAM layouts, so it has every cell of the block but no wires. A first version of the XOR
worked flat in 250 um tiles and took 3 min 15 s on it with three threads; the hierarchical
booleans now in the script give the same differences in about a minute.

The plain tree is the clock tree builder's default with sink clustering, no macro balancing and
no repair after it. It puts the ``u_queue_0`` write registers 609 ps early against the queue
macro's ``A_CLK`` at the slow corner::

    slow insertion delay min 1.973 max 2.941 mean 2.366 ns, skew over all sinks 0.968 ns
    slow macros against their registers: worst -0.609 ns (0.150), u_queue_0.u_macro/A_CLK
        against u_queue_0.write_data_q[9]$_DFF_P_

At the fast corner the related skew found by the traversal (488 ps, ``issue_mover[6]`` to
``u_queue_0.read_address_q[8]``) is the pair and the figure that the timer's own
``report_clock_skew -hold`` gives, less its uncertainty. The timer's report also counts clock
gates as capturing sinks, which is why the check walks the cones itself.

First figures on the flow's clock tree
--------------------------------------

The flow's first clock tree database (``build/flow/cts/cts.def``) came from layout scripts still
in progress after commit ``08176d7``, on a die widened to 2295.8 x 1530.9 um. It holds the spare
groups but no decap or fill yet.

=====================  =====================================================================
Check                  Figures
=====================  =====================================================================
check-utilization      FAIL: synthesized 49.97% (797,251 um2 over 1,595,535 um2), layout
                       56.91% (51,026 cells, 975 spare or physical cells left out)
check-clock-skew       FAIL: slow insertion 1.96 to 2.47 ns (mean 2.10), skew 512 ps, related
                       457 ps, macro +399 ps; fast insertion 0.97 to 1.31 ns (mean 1.09), skew
                       340 ps, related 283 ps, macro +193 ps (placement estimate)
check-decap            FAIL: 0.0% (no decap yet), free row space 500,205 um2
check-spares           pass: 731 spares in 122 groups, 1.43% of 51,040 instances, worst
                       distance 89.9 um (``clkbuf_leaf_3__00986_``)
=====================  =====================================================================

The utilization miss is the floorplan's, not the check's: the core outside the macros grew from
1,423,548 um2 to 1,595,535 um2 with the wider die, so the synthesized logic now fills 50% of it
where the outline was sized for 56%.

The tree puts the ``u_lin_2`` macro's ``A_CLK`` 399 ps after its input data registers at the
slow corner::

    slow macros against their registers: worst +0.399 ns (0.150), u_lin_2.u_macro/A_CLK
        against u_lin_2.data_q[55]$_DFFE_PP_

A late macro clock eats into the inputs' hold time, which the hold repair then pays for with
delay cells. The flow's own skew report shows 1.20 ns of setup skew, but its worst pair ends on a
clock gate (``u_kalman_lane.g_stage[4].u_gate.u_cell/CLK``), which this check does not count as a
sink.

Routed layout
-------------

The flow's first routed and filled DEF (``build/flow/final/rubellite_tpe.def``, the defaults of
the make targets) gave:

=====================  =====================================================================
Check                  Figures
=====================  =====================================================================
check-utilization      FAIL: synthesized 49.97%, layout 57.52% (51,700 cells; 56,390 fill,
                       decap, diode or spare cells left out)
check-clock-skew       FAIL: slow related 455 ps, macro +399 ps; fast related 283 ps, macro
                       +193 ps; insertion and skew as on the tree database (placement
                       estimate, since no SPEF was written)
check-decap            pass: decap 90.4% of 490,521 um2 of free row space (37,888 decap and
                       17,447 fill cells, 466 um2 left empty)
check-spares           pass: 731 spares in 122 groups, 1.41% of 51,714 instances, worst
                       distance 89.9 um
=====================  =====================================================================

On this layout the decap check first read an empty row space of -101 um2, because it summed the
blockages and macros that cover the rows, and the routed layout has blockages that overlap. It
now takes their union on each row, which moved the free row space from 489,954 to 490,521 um2.

The XOR ran on a copy of the flow's first filled GDS (105 MB, 42 layers, 16 of them base
layers). Against itself it passed in 56 s, and against a copy with one ``sg13g2_nand2_1`` moved by
one site it failed in 78 s::

    fail GatPoly.drawing 5/0: 4 polygons, 1.298 um2, within (1147.08,514.5;1148.79,517.45)
    xor_base_layers: FAIL, 4 of 16 base layers differ (Activ.drawing 1/0, GatPoly.drawing 5/0,
        Cont.drawing 6/0, pSD.drawing 14/0), top cells rubellite_tpe and rubellite_tpe

What is open
------------

The skew figures rest on the placement estimate until the flow writes a SPEF
(``CLOCK_SPEF``). No ECO GDS exists yet, so ``make check-xor`` fails on its missing input until
the ECO is built.
