Outline at 56%: the die without its routing alleys
==================================================

The layout of ``6072451`` passed sign-off on a die of 3.444 mm2, whose core was sized for 54.5% (54.43% measured)
and whose east and west margins carried a 20 um routing alley behind each macro wall. The specification fixes the
starting utilization at 56% and the outline that it gives at RTL freeze, so the die area is now a goal of at most
3,350,000 um2. This record covers the move to that outline: the floorplan, what overflowed and why, the clock tree
that the smaller channels broke, and the figures before and after.

Sizing
------

The frozen RTL's cells take 797,251 um2 once every register is a scan flop, and the 14 macros 1,887,186 um2. At 56%
the core outside the macros is 1,423,663 um2, and with 4.8 um margins east and west and one row north and south the
3:2 die is 2239.20 x 1493.10 um (3,343,350 um2). The floorplan and utilization checks now hold 56% with 0.2 points
of tolerance, which is what half a row and half a site of rounding move the figure. Both fail on the 54.5% layout::

    FAIL  utilization                54.43% of the core outside the macros (56 +- 0.2 for rounding)
    check_utilization: FAIL, synthesized 54.43% (56.0 +- 0.2), layout 61.99%

Each wall stacks 1,259.07 um of macros, so the core's 1,485.54 um leave 226.5 um for the gaps, 22.7 um less than
before, and the alleys are gone.

Probes at global route
----------------------

Rows ``o1`` to ``o9`` in ``runs.csv`` are placements with a global route on top (``make route-probe`` in a copy of
the flow, four threads). Overflow there is counted against the router's reserves (0.65 on Metal2, 0.5 on Metal3,
0.15 above); no probe overflowed the physical tracks.

========================  ========  ========  ==================================================================
Run                       Overflow  WNS (ns)  Change
========================  ========  ========  ==================================================================
o1-outline-56             653       +0.706    56%, no alleys; opening 24, state 44, queue 26, both map pairs 62.2
o2-opening-reserve        1,005     -0.488    reserve of 0.15 on Metal2 and Metal3 over the openings (dropped)
o3-pocket-100             524       -0.449    port pockets 100 um long, SRAM grid halo 3 um
o4-feeds-after-repair     759       +0.022    channel feeds placed again after setup repair
o5-lower-maps-12          453       -0.546    lower map channels 12 um taller than the upper ones
o6-queue-22               578       -0.996    queue channels 22 um, lower maps +6 um
o7-opening-20             680       +0.747    openings 20 um
o8-back-gaps-2            575       -1.488    back-to-back gaps 2 um, queue 26 um again
o9-lower-maps-10          265       -0.781    lower maps +10 um (kept)
========================  ========  ========  ==================================================================

``o1`` showed two causes. The east port pocket, 60 um long, could not hold the estimate ports' buffers, and eleven
of them landed in the N2/N3 channel's far end, 220 um south of their pins. And without the alleys, the 159 nets that
join two channels of a wall had no vertical tracks but the 4.8 um margin, where the east edge overflowed::

    DRV load_slew57439/X  sg13g2_buf_2    1848.0 1251.2   (N0/N1 channel)
        _57143_/B         sg13g2_nand4_1  1781.3  812.7   (N2/N3 channel)

Most of these nets were made by setup repair at placement, after the channel feeds: repair buffers and feeds that
repair had moved drove loads in two channels. The place stage now runs the feed pass again after repair
(``flow/channels.tcl``), which leaves 21 to 27 such nets.

``o2`` tried to give the openings more tracks by a regional reserve, but the router applies a region's adjustment on
top of the layer's, so it took tracks away; the opening overflowed end to end and was dropped. With the feeds in
place the load moved to the mouths of the lower map channels, which carry about 40% more nets than the upper ones
(210 to 250 against 150 to 175, counted on ``o4``). ``o5`` to ``o9`` shared the height between the pairs. A 20 um
opening (``o7``) overflowed along its length and 22 um queue channels (``o6``) at their mouths, so both kept their
heights, and the back-to-back gaps went from 4 to 2 um. The kept floorplan (``o9``) has map channels of 59.2 and
69.2 um, state channels of 44 um, queue channels of 26 um and openings of 24 um.

The probes' setup figures move by a nanosecond between neighbours. The worst paths all run from ``m_axis_tready``
through the estimate stream's pop logic, which the placer spreads into the channel ends next to the east pocket.
Repair after the clock tree mends them, and they are not used to judge the floorplan.

Clock tree
----------

The first whole route of ``o9`` (``e1a0cb3``, row ``r1``) ended with no router violation and setup +0.395 ns, but
the project's skew check failed at 532 ps. One leaf of the tree held the capture gates of N0 and N1 and the one of
N2 across the wall; its wire ran 3.9 mm round the macros and the gate's output came 0.67 ns late. The tree builder
clusters sinks by distance and knows no macros, and without the alleys such a net has no short way round.

The cts stage now moves a sink that a tree buffer in one channel drives in another onto a tree net of its own
channel, with the same clock and an arrival within 40 ps, builds the tree of buf_8 and larger, and evens the tree out
on the global routes after hold repair. The routed tree is evened out to 120 ps. Trials that moved sinks by tree
depth, moved tree buffers out of the channels, limited the clusters to 100 um, repaired the tree before hold repair,
or ran the feed pass after the tree's repair made skew, timing or congestion worse and were dropped (rows ``r2`` to
``r13`` and ``r17`` to ``r20``).

During this work the SRAM clock balance was found to hang SRAMs below clock gates (run record "SRAM clocks behind
capture gates"). The balance now takes only taps on the free-running clock, and ``make check-macro-clocks`` holds
every SRAM clock pin to it. It also put two SRAMs on one tap, which gave a tree buffer nine loads, and the sign-off
command's electrical check failed on it; a tap that is full is no longer taken (``r16``).

The skew check still fails. The router's tree repair keeps no round that breaks hold, and its routed round on this
layout broke hold by 8 ps and was taken back, so the tree stands as built on the placement estimate. Its worst
related pair is 326 ps apart at the slow corner and u_lin_3's SRAM clock 204 ps after its registers, against our
bounds of 200 and 150 ps; the best layout of this work (``r15``) read 208 and -167 ps, but had the nine-load buffer.
Raising the route stage's hold margin to 0.2 ns, so that the round would be kept, cost 0.33 ns of setup and the round
was still taken back (``r17``). The miss stands in ``signoff/pending``. Sign-off times the tree as it is, and its
slack, clock and electrical checks pass.

Three later trials started the route stage from the same tree (rows ``r22`` to ``r24``). With the global-route
repair of the tree judged by skew alone (``-no_timing``), that repair still stopped at 390 ps, but the routed round
was then kept: skew over all sinks fell from 462 to 282 ps at the slow corner, the worst related pair to 240 ps and
the SRAMs' worst to +183 ps. Both still miss our bounds, the routed hold at the slow corner fell from +0.127 to
+0.005 ns in the route stage's own timing, insertion rose by 0.12 ns on average, and global route ended 2,424 tracks
over the reserves against 1,547. Taking the useful skew to zero in the routed round changed nothing, and judging that
round by skew alone gave the same skew (related 252 ps, SRAMs +188 ps). The tree repair reaches no further than
about 280 ps on this floorplan, so the change was not taken.

Repair on the extracted wires
-----------------------------

Sign-off's electrical check then found three drivers over the 300 fF limit at the slow corner (358 and 371 fF):
nets that the tree's repair had tied across two channels of a wall and that detailed routing took round it, although
their global routes had kept them under the limit. A larger margin at global route (30%, ``r18``) made it worse (five
drivers, up to 451 fF, and six slew misses), and so did repair without cone rebuilding after the tree (``r19``,
``r20``: hold fell to 0 ps). The route stage now ends with a repair on its own extracted wires: fill and decap are
lifted, the repair resizes what is over a limit, and only the nets at new or moved cells are routed again (four
drivers resized, eight nets, ``r21``).

Results
-------

The block's whole sign-off run of the new layout ran in a fresh clone of ``3c5f850`` with an empty build folder
(``make signoff``, the figures recorded), and gave::

    SIGNOFF PASS rubellite_tpe: 31 passed; not applicable: frozen, levels, record
    drop/VDD: 0.79417 % (at most 1.6), 9.53 mV;  drop/VSS: 0.74925 % (at most 1.6), 8.99 mV
    setup/func/slow_1p08V_125C 0.30256 ns, m_axis_tready to u_stream_out.tvalid_q
    setup/shift/slow_1p08V_125C 0.01639 ns, rst_n to u_noise_0.read_q
    hold/func/fast_1p32V_m40C 0.060328 ns, u_lin_1.address_q[4] to u_lin_1.u_macro/A_ADDR[4]

=============================  ==============================  ==============================
Figure                         ``6072451`` (54.5%, alleys)     ``3c5f850`` (56%)
=============================  ==============================  ==============================
Die                            2272.32 x 1515.78 um, 3.444 mm2 2239.20 x 1493.10 um, 3.343 mm2
Core                           2222.40 x 1508.22 um            2229.60 x 1485.54 um
Utilization                    54.43%                          55.95%
Global route, route stage      234 edges, 266 tracks           1,070 edges, 1,547 tracks
                               over the reserves               over the reserves
Physical overflow              none                            none
Router violations              0                               0
Setup WNS (sign-off)           +0.483 ns (func)                +0.303 ns (func), +0.016 ns (shift)
TNS                            0                               0
Hold (sign-off, fast)          +0.023 ns                       +0.060 ns
Drop VDD / VSS                 0.86% / 1.54%                   0.79% / 0.75%
DRC, LVS, antenna              clean                           clean
Power (workload peak)          147.5 mW                        149.2 mW
=============================  ==============================  ==============================

The VSS drop fell by half with the rail fix and the smaller die, and the worst VDD and VSS points now lie in the
spine, not in the west opening. The shift-mode setup slack is thin: the path from ``rst_n`` through the
synchronizer's bypass into a map channel's read register, against the shift mode's 8 ns budget. Sign-off's slow
extraction reads setup about 0.4 ns below the route stage's own (+0.436 ns) on this layout, where it was 0.12 ns on the
old one, because its worst paths now run on long wires at the channels' mouths.
