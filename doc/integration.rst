Rubellite-TPE integration notes
===============================

Rubellite-TPE is a hard block of 2239.20 x 1493.10 um (3.343 mm2), a 3:2 rectangle with its long side east-west. The
sample stream enters on the west edge and the estimates leave on the east edge. Clock, reset and frame strobe come
from the north, and the scan ports sit on the south edge. This page gives what the chip needs to place, feed, clock
and test the block. What each port does is in the Rubellite-TPE interface document (Ports), and the design of the
block is in the Rubellite-TPE plan.

The figures come from release 1.3, whose layout was signed off with its record renewed (``make signoff
SIGNOFF_ARGS=--record``: SIGNOFF PASS on the block, 31 checks passed, and on the ECO, 32 passed) and built again by one
``make signoff`` in a fresh clone with an empty build folder (see the release record). Release 1.3 mends frame
control's timeouts and is laid out anew, so against release 1.2.1 the cells, the clock tree and with it the clock
insertion, the port timing, the drop and the views have changed; the outline, the pins and the power grid have not.

Outline and pins
----------------

Coordinates are in um from the lower left corner of the outline, which is the origin of both the abstract and the
layout. Every signal pin is a 0.20 x 0.72 um rectangle that touches its edge. The table gives the pin centres, read
from the routed layout and from the abstract, which agree pin for pin.

======  ========  ====  ======================================================  ===============================
Edge    Layer     Pins  Ports                                                   Position (um)
======  ========  ====  ======================================================  ===============================
West    Metal3    40    ``s_axis_tdata`` (36 bits), ``s_axis_tuser`` (2 bits),  x 0.36, y 1024.80 to 1046.22
                        ``s_axis_tvalid``, ``s_axis_tlast``
West    Metal5    30    ``s_axis_tdata`` (28 bits), ``s_axis_tuser`` (1 bit),   x 0.36, y 1024.80 to 1046.22
                        ``s_axis_tready``
East    Metal3    36    ``m_axis_tdata`` (34 bits), ``m_axis_tuser`` (1 bit),   x 2238.84, y 1024.80 to 1046.22
                        ``m_axis_tlast``
East    Metal5    33    ``m_axis_tdata`` (30 bits), ``m_axis_tuser`` (1 bit),   x 2238.84, y 1024.80 to 1046.22
                        ``m_axis_tvalid``, ``m_axis_tready``
North   Metal2    3     ``clk`` (x 1044.48), ``rst_n`` (x 1142.40),             y 1492.74
                        ``frame_strobe`` (x 1176.96)
South   Metal2    14    ``scan_en`` (x 1111.20), ``test_mode`` (x 1141.92),     y 0.36, x 789.60 to 1449.12
                        ``scan_out[7:0]``, even ``scan_in`` bits
South   Metal4    4     odd ``scan_in`` bits                                    y 0.36, x 789.60 to 1449.12
======  ========  ====  ======================================================  ===============================

The stream pins stand in the openings of the two macro walls, between the second and third linearity map from the
north (west edge) and between the second and third noise map (east edge). They lie on a 0.42 um pitch with a Metal3
and a Metal5 pin at each position. Their order along the edge follows the placement rather than the bit index, so the
chip takes each pin from the abstract. The scan pins are listed one by one under Scan.

Inside the block, signals use Metal1 to Metal5 and the power grid uses Metal1, Metal5 and TopMetal1. The block draws
no TopMetal2.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are TopMetal1 straps, 6 um wide, which run
north to south from y 3.15 um (3.56 um for ``VDD``) to 1489.54 um (1489.95 um for 11 of the ``VDD`` straps). Each net
has 37 straps on a 60 um pitch, the first ``VSS`` strap centred at x 24.80 um and the first ``VDD`` strap at x 54.80
um.

The chip feeds each rail through five taps on the north edge and five on the south edge. A tap is a set of
TopMetal2-to-TopMetal1 vias that the chip drops onto a strap from its own TopMetal2 grid. The taps stand on the straps
nearest the middles of five equal columns of the die, and the drop is signed off with ideal supplies at these points:

======  ==========================================================  ================
Rail    Strap centre, x (um)                                        Tap, y (um)
======  ==========================================================  ================
VDD     234.80, 654.80, 1134.80, 1554.80, 2034.80                   6.00 and 1487.30
VSS     204.80, 684.80, 1104.80, 1584.80, 2004.80                   6.00 and 1487.30
======  ==========================================================  ================

TopMetal2 over the block
^^^^^^^^^^^^^^^^^^^^^^^^

All of TopMetal2 over the block belongs to the chip. The GDS does carry density fill on TopMetal2 (layer 134, filler
datatype 22), 31,806 boxes of 5 x 10 um on an 8 x 13 um pitch that bring the layer to 47.6% of the die. The fill keeps
3 um from drawn TopMetal2 and at least 2 um from the outline, and since the block draws no TopMetal2, the outline
margin is its only keep-out. The chip removes this fill wherever its own TopMetal2 straps and wires run, with the same
3 um clearance around them, or strips it all and fills the layer again at chip level. The TopMetal1 fill on the same
datatype keeps 3 um from the straps and needs no change, because the taps land on the straps.

Drop budget
^^^^^^^^^^^

The specification allows 2% static drop at 1.25 times peak power. Drop scales with current, so the limit at peak power
is 1.6% of 1.2 V (19.2 mV). Sign-off measures the drop from the ten taps of each rail, held ideal, at the peak power
of the workload bench, 110.7 mW (release 1.1: 152.9 mW). The ECO's sign-off run reads the same figures.

======  ===================  ==================  ===================
Rail    Worst drop           Worst point (um)    Left for the chip
======  ===================  ==================  ===================
VDD     0.61% (7.37 mV)      (796.1, 1110.7)     0.99% (11.83 mV)
VSS     0.56% (6.75 mV)      (847.4, 918.5)      1.04% (12.45 mV)
======  ===================  ==================  ===================

The chip's own drop from its supply to the taps adds to these figures. The last column is what the block leaves of the
1.6%, and so the most that the chip's grid may lose between its supply and the taps at peak power.

Clocks, reset and modes
-----------------------

=======  ============  ========  ==================================  =======================================
Mode     Clock         Period    Test ports                          Source on ``clk``
=======  ============  ========  ==================================  =======================================
func     ``core_clk``  8.333 ns  ``test_mode`` and ``scan_en`` low   the chip's core clock, 120 MHz
shift    ``scan_clk``  40 ns     ``test_mode`` and ``scan_en`` high  the tester's clock, 25 MHz
=======  ============  ========  ==================================  =======================================

The block has one clock pin. The chip's clock multiplexer, outside the block, chooses between the core clock and the
tester's clock and drives ``clk``, so both clocks use the same tree. Setup uncertainty is 250 ps and hold uncertainty
50 ps, with derates of 0.95 early and 1.05 late.

The insertion delay from ``clk`` to the registers comes from the project's clock check (``make check-clock-skew``) on
the trimmed layout's parasitics of each sign-off corner, without derates. The mean arrival at the registers that the
ports meet comes from the sign-off run of that layout:

======  ==================  =========  ====================================
Corner  Insertion delay     Mean       Mean arrival at the port registers
======  ==================  =========  ====================================
slow    1.72 to 1.98 ns     1.85 ns    1.850 ns
fast    0.74 to 0.90 ns     0.80 ns    0.803 ns
======  ==================  =========  ====================================

Release 1.1's tree had 1.59 to 1.98 ns (mean 1.76 ns) at the slow corner and 0.64 to 0.87 ns (mean 0.72 ns) at the
fast one, and release 1.2.1's 2.01 to 2.39 ns (mean 2.15 ns) and 0.85 to 1.08 ns (mean 0.94 ns). The clock gates of
release 1.2 add a level in front of most registers; release 1.3's tree, built anew on the same flow, came out 0.3 ns
shorter than release 1.2.1's at the slow corner and needed 48 trim pads where that one took 414.

The port budgets count from that mean arrival. The insertion delay is part of the timing models' arcs, so the chip
does not add it again. The models' clock-to-output arcs come without the block's derates (see Hand-off views).

``rst_n`` is asynchronous at the pin. In functional mode a two-stage synchronizer on ``clk`` without asynchronous
clears samples it for assertion as well as release, so reset takes effect on the second rising edge of ``clk`` after
``rst_n`` changes, and ``clk`` must run while reset is asserted. With ``test_mode`` high a multiplexer cell bypasses
the synchronizer, and the tester drives the register clears directly, changing ``rst_n`` only while the shift clock is
stopped. In both modes the path from the pin is bounded to 5 ns without the clock insertion. After reset the host
loads the registers, the mover count and the mover states again, while the maps survive reset.

Port budgets
------------

A budget is the delay outside the block, counted from the mean clock arrival at the registers, with a minimum of 0 ns.
Sign-off drives every input with an ``sg13g2_buf_4`` and loads every output with 10 fF.

==============================  ======  ================================  ==============
Ports                           Edge    Functional mode                   Scan shift
==============================  ======  ================================  ==============
``s_axis_*``                    West    3.3 ns                            8 ns
``frame_strobe``                North   4.6 ns                            8 ns
``m_axis_*``                    East    4.2 ns                            8 ns
``scan_in``, ``scan_out``       South   2 ns                              8 ns
``scan_en``, ``test_mode``      South   held low                          held high
``rst_n``                       North   5 ns from the pin, asynchronous   5 ns from the pin
==============================  ======  ================================  ==============

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, stitched by location after the first global placement. All
7,776 registers of the design are on a chain, 972 on each (counted on the routed netlist), while the spare flip-flops
are not. In shift mode ``scan_en`` selects the scan data inputs and holds every clock gate open. The south pins, all
at y 0.36 um:

=====  ==============================  =================
Chain  ``scan_in`` (layer, x um)       ``scan_out`` x um
=====  ==============================  =================
0      Metal2, 789.60                  1126.08
1      Metal4, 789.60                  1124.64
2      Metal2, 1446.72                 1127.04
3      Metal4, 1446.72                 1133.28
4      Metal2, 1448.64                 1130.88
5      Metal4, 1448.64                 1128.48
6      Metal2, 1449.12                 1123.20
7      Metal4, 1449.12                 1122.24
=====  ==============================  =================

The ``scan_out`` pins are on Metal2. The project's scan shift simulation runs the netlist in shift mode, and every
chain of the routed netlist and of the ECO's netlist passes 3,029 random bits through unchanged.

Spare cells
-----------

Spare groups stand on a staggered grid over the spine, along the middle of every channel and beside any cell that
these leave more than 90 um away, each with one ``nand2``, ``nor2``, ``inv``, ``buf``, ``mux2`` and ``dfrbp``. One
more group of ``and2``, ``nor2b``, ``nand2``, ``inv`` and ``buf_2`` stands beside the east output registers. The
project's spare check (``make check-spares``) reads on the routed layout:

============================  ===========================================================
Groups                        120 (119 on the grid and in the channels, 1 at the east port)
Spare cells                   719, 1.42% of 50,489 instances
Farthest cell from a group    90.0 um (limit 100 um)
============================  ===========================================================

Every input of a spare logic cell is tied low, and the spare flip-flops are clocked from ``clk`` as sinks of the tree.
A later metal-only ECO takes the nearest unused spare of each kind it needs, moves its inputs from the tie onto the
new signals and routes every net that gains or loses a pin again on Metal1 to Metal5. No cell is added, moved or
resized, so every layer outside Metal1 to Metal5 and Via1 to Via4 stays as it was.

Metal-only ECO
--------------

The block is delivered in two revisions built from the same frozen database. The ECO revision clears the
estimate-valid bit (``m_axis_tdata[0]`` of an estimate beat) in every estimate of a frame whose sensor-fault flag
(``m_axis_tuser[0]``) is set, so a servo that reads only the valid bit never takes an estimate that a faulty sensor
may have fed. Status beats are unchanged, and their count of valid estimates (bits 63:56) is still the count before
the gate. Ports, pins, placement and clock tree are the same in both revisions (the ECO sign-off's frozen checks), and
the views describe the ECO revision.

The change uses the ``inv`` and ``nor2b`` of the east group and the ``nor2`` of a grid group 40.1 um away, with nine
nets routed again, and ``make check-xor`` finds none of the 16 base layers of the two GDS files different. The
``nor2b`` reads the status flag on the net that feeds the port buffers of ``m_axis_tuser[1]`` and ``m_axis_tlast``,
a buffered copy of the status register beside the pins, so no port net carries internal logic.

Hand-off views
--------------

``make views`` writes the views of the ECO revision into ``build/flow/views``:

=============================  ===================================================================================
File                           Contents
=============================  ===================================================================================
``rubellite_tpe.gds``          Final layout with fill, the ECO included
``rubellite_tpe.lef``          Abstract: outline, pins with their antenna figures, obstructions on Metal1 to TopMetal1
``rubellite_tpe_slow.lib``     Timing model at the slow corner (1.08 V, 125 C), on ``rubellite_tpe_slow.spef``
``rubellite_tpe_fast.lib``     Timing model at the fast corner (1.32 V, -40 C), on ``rubellite_tpe_fast.spef``
``rubellite_tpe_slow.spef``    Parasitics at the slow corner: maximum RC, capacitance 1.12 times nominal
``rubellite_tpe_fast.spef``    Parasitics at the fast corner: minimum RC, capacitance 0.88 times nominal
``rubellite_tpe_typ.spef``     Parasitics at the typical corner: nominal RC
``rubellite_tpe.v``            Routed netlist, scan chains stitched
``rubellite_tpe_func.sdc``     Functional constraints with the clock tree built
``rubellite_tpe_shift.sdc``    Scan-shift constraints with the clock tree built
=============================  ===================================================================================

The parasitics are extracted as sign-off extracts them: the routed DEF read on the platform's LEF views, each cut
layer's resistance from the technology LEF, the kit's OpenRCX rules, and the capacitance scaled for the corner with
resistance unchanged. ``make check-views`` compares each file net by net with the parasitics that the ECO's sign-off
run extracted at the same corner: all 55,812 nets are in both, and the largest difference in a net's capacitance is
9e-6 of it, with none in resistance. Release 1.0 delivered one SPEF from the layout flow's own extraction instead,
whose vias had a tenth of the technology LEF's resistance and whose capacitance was nominal; against sign-off's slow
corner its nets differed by up to 97% in capacitance and 89% in resistance.

No model is delivered for the typical corner. The abstract and the two models are committed under ``views/`` (``make
update-views``), and every whole sign-off run, of the block and of the ECO, holds them equal to the ones just built.
Each model is written in a session with its own corner alone, on that corner's parasitics, from the functional
constraints without their input drivers, so a top level applies its own.

What the models carry:

- Each arc from ``clk`` to an output includes the clock insertion delay, as do the setup and hold arcs at the inputs.
- The block's derates (0.95 early, 1.05 late, on cells and nets) are in the input checks but not in the clock-to-output
  arcs, which the writer leaves without them: timed flat without derates, ``m_axis_tdata[18]`` reads 2.725 ns late
  and 2.659 ns early at the slow corner, and the model 2.727 and 2.661 ns. A top that derates its cells by 0.95 and
  1.05 derates the block's delay arcs the same way (``set_timing_derate -cell_delay`` on the instance), and leaves its
  checks alone (no ``-cell_check``).
- ``rst_n`` has an arc that counts the clock insertion, while the block bounds that path to 5 ns without it, so a top
  leaves ``rst_n`` untimed at the block's pin (it is asynchronous).

Reading the views at the top
----------------------------

``make check-views`` reads the views the way a chip does. A stand-in top level (``tests/cases/views_top``) holds the
block from its abstract and models alone, with an ``sg13g2_buf_4`` driving each input and 10 fF on each output, as
the block's own constraints have them, and is timed in both modes at both corners. Each port's slack at the top is
compared with the block's, timed flat in the project's own session on the delivered parasitics of the same corner with
the constraints that sign-off reads. That session must read what sign-off read: the same reference register for the
budgets and the same mean clock arrival (within 1 ps), each output's slack equal to sign-off's listing (within 1 ps)
and no input's slack above its listed rows. Sign-off lists only the worst path into each endpoint, so many inputs have
no sign-off figure of their own; the block session gives every port one, and all 156 timed ports are compared on both
sides. ``rst_n`` is not compared (see above), nor are ``scan_en`` and ``test_mode``, which each mode holds constant.
The model's minimum period is compared with the worst setup slack between two registers inside the block.

The port budgets count from the clock's arrival at the block's reference register, the register nearest the mean
arrival, and sign-off reads that register's late arrival in a setup check and its early arrival in a hold check, at
inputs and outputs alike. At the top the budgets go on virtual clocks whose source latency is that register's arrival
from the block session: at the slow corner ``u_kalman_lane.g_carry[6].p12_q[16]``, 1.673 ns early and 1.849 ns
late; at the fast corner ``u_kalman_lane.d22_11[1]``, 0.684 and 0.756 ns. A launch takes the late latency
in a setup check, so the inputs' virtual clock (``core_clk_io``, ``scan_clk_io``) has them as they are; a capture
takes the early latency in a setup check, so the outputs' (``core_clk_out``, ``scan_clk_out``) has them the other way
round. A chip top with real registers on the far side of the ports reads its own clock arrivals instead; the budgets
in Port budgets are what the block was signed off with.

Tolerance
^^^^^^^^^

The check allows the top's slack to fall below the block's by at most 25 ps (a pessimistic model) and to rise above
it by at most 10 ps (an optimistic model), for every port, in both modes at both corners. The window follows from what
still differs between a model and flat timing on the same parasitics:

- Parasitics: none. Model and block are timed on the same files, which equal sign-off's.
- Derates: none once the top derates the models' delay arcs as above (outputs within 2 ps in the run below).
- Budget reference: none, since the top's virtual clocks carry the reference register's own arrivals.
- Clock reconvergence credit: none lost. Sign-off's port paths count their budgets from the reference register, and
  the flat path reports of ``m_axis_tdata[18]`` and ``scan_out[6]`` at the slow corner show a credit of 0 ps, so
  the model, which has no reconvergence credit, loses none on them.
- Tables: each model arc is interpolated between the slew and load points at which it was written, and the top's
  driver sees the block's input as the model's pin capacitance where flat timing sees the wire behind the pin. This
  is the one difference left, and it can go either way. Measured: -5 to +5 ps over all 1,248 port figures (release
  1.2.1: -10 to +5 ps).

The window is about two and a half times the measured difference on each side, and is one-sided in the sense that a
model may be pessimistic by more than it may be optimistic. Release 1.0's check allowed 50 ps plus 15% of the longest
clock to output (0.697 ns at the slow corner), because its models were built on other parasitics than sign-off's.

The table gives the top's slack less the block's, in ns, from the run described in the README; both modes give the same
ranges.

======  ================  ================  ================  ================  ==============
Corner  Outputs, setup    Outputs, hold     Inputs, setup     Inputs, hold      Minimum period
======  ================  ================  ================  ================  ==============
slow    -0.005 to -0.000  +0.001 to +0.005  +0.002 to +0.004  -0.001 to +0.002  -0.001
fast    -0.003 to -0.001  +0.001 to +0.003  +0.001 to +0.003  -0.001 to +0.000  -0.000
======  ================  ================  ================  ================  ==============

The check fails on release 1.0's models (``make check-views-faults``): with the top and block as above, 1,210 of the
1,252 figures lie outside the window, the first ``frame_strobe`` at the slow corner, 233 ps pessimistic in setup and
211 ps optimistic in hold, and ``m_axis_tdata[0]`` 335 ps optimistic in setup (release 1.0's models are of another
layout now, as well as of other parasitics). It also fails on a fast model written
in a session with both corners loaded, whose minimum period then comes from the slow corner (2 of 1,252 figures). Release 1.0's
advice to keep 105 ps of extra hold margin at the block's inputs is withdrawn: the fast model now reads the inputs'
hold within 1 ps of the block.

The outline and all 162 pins of the abstract equal the routed layout's.

