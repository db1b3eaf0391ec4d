Clock tree top for the walled floorplan
=======================================

Release 1.0's clock tree is the builder's, grown from ``clk`` over the whole die, and it misses our skew bounds
(200 ps between related sinks, 150 ps between an SRAM and its registers). Here we measure where its sinks lie and
when the clock reaches them, work out what a tree top built for the walls would need, and record the first trials
of such a top. The trials are not adopted, and the pending row stands.

Where the time goes on release 1.0
----------------------------------

We read release 1.0's routed layout with sign-off's own parasitics of each corner and the project's clock check
(``scripts/check_clock_skew.tcl`` with ``CHECK_SPEF_SLOW`` and ``CHECK_SPEF_FAST``). On these parasitics the tree
reads worse than on the layout flow's own extraction, which the release figures come from::

    slow insertion 1.596 to 2.256 ns (mean 1.814), related 361 ps, SRAM +241 ps (u_lin_3 A_CLK)
    fast insertion 0.658 to 1.024 ns (mean 0.752), related 262 ps, SRAM -168 ps (u_noise_0 A_CLK)

The regions come from the macro boxes: ten channels between the macros of each wall (two of them the openings,
which hold only the stream-port registers and spares), and the spine, cut into three parts by height. The spine
holds 6,260 of the 7,965 sinks. Each channel has sinks from its mouth to within 10 um of the die edge, 680 to
808 um away. Mean arrival per region at the slow corner, against the block's mean of 1.814 ns:

=================================  =========  =====  ====================  =========
Region                             Registers  Gates  Slow min/mean/max     vs mean
=================================  =========  =====  ====================  =========
Spine, north / middle / south      6,260      36     1.62 to 2.01          -30 to +20 ps
u_lin_0/u_lin_1, u_lin_2/u_lin_3   287 each   2      1.67 to 1.96          +46, +51 ps
u_state_0/u_state_1, u_queue_0     164, 89    2, 1   1.60 to 1.88          -87, -71 ps
u_noise_0/u_noise_1                286        2      1.71 to 1.96          +41 ps
u_noise_2/u_noise_3                290        2      1.84 to 2.05          +119 ps
u_state_2/u_state_3, u_queue_1     155, 73    2, 1   1.73 to 1.95          +46, +9 ps
=================================  =========  =====  ====================  =========

Inside most regions the sinks spread over 190 to 390 ps, as much as the regions' means. The worst related pairs
lie inside the spine, and both clock paths of each part at ``clknet_2_0_0_clk``, the fourth net from ``clk``: one
``sg13g2_buf_16`` at (989, 781) um drives seven branches over 2,421 um of wire, and each branch serves both spine
and channel sinks. Eight of the twenty SRAM clock pins miss 150 ps at the slow corner.

Arithmetic of a top
-------------------

Clock wire on Metal4 and Metal5 extracts to 0.44 ohm/um and 0.136 fF/um at the slow corner (fitted over the
1,657 clock nets of the sign-off SPEF, with 20 ohm taken off for each via cut). A trunk from the ``clk`` pin down
the spine's centre line (x 1119.4 um) reaches the channel mouths after 630 um (the upper map channels) to 1,980
um (the queue channels). At these lengths the cell sets a stage's delay: an ``sg13g2_buf_16`` driving 1,000 um of
0.4 um wire takes 0.22 ns at the slow corner, of which the wire is about a tenth, so one unbuffered trunk with a
tap buffer at each mouth height spreads the mouths by only 29 to 48 ps. Equal wire to all ten mouths would need
7.5 mm of detour, most of it at the crowded upper mouths. A channel's tree of three stages below its mouth takes
about 0.54 ns at the slow corner, and the spine's parts need one stage more. From this we took three structures
to try, in this order:

- A, regions: one driver per channel mouth and per spine part, fed by a trunk with a tap at each channel height,
  the builder run below each driver, and each tree's offset evened out;
- B, equal wire: an H-tree or fishbone with equal wire to every mouth;
- C, SRAMs as leaves: as A, with each SRAM clock pin a sink of its channel's tree.

Timing in the layout flow against sign-off
------------------------------------------

The route stage times and repairs on the router's own extraction, one RC set for both corners, with the vias at a
tenth of the technology LEF's resistance. On release 1.0's routed layout it reads func setup +0.435 ns at the slow
corner where sign-off reads +0.303 ns, and shift setup +0.256 against +0.016 ns. Read into the router as
sign-off-equal SPEF files of each corner (``flow/extract.tcl``), one file for each scene and with each mode's SDC
read after them, the same layout times within 2 ps of sign-off in every scene, and every register's clock
arrival within 2 ps:

==============================================  ===========  ===========  ===========  ===========
Parasitics (setup / hold, ns)                   func slow    func fast    shift slow   shift fast
==============================================  ===========  ===========  ===========  ===========
sign-off                                        0.303/0.155  2.518/0.060  0.016/0.155  2.888/0.060
router's extraction, as the route stage reads   0.435/0.127  2.527/0.071  0.256/0.127  2.986/0.071
sign-off-equal SPEF, SDC read after them        0.301/0.154  2.517/0.060  0.015/0.154  2.888/0.061
==============================================  ===========  ===========  ===========  ===========

The difference splits into the missing capacitance factor of each corner (-0.126 ns at func slow), the vias
(-0.047 ns), the router's own capacitance (+0.039 ns), and, in shift mode, reading the SDC before the parasitics
(0.050 ns), since the port budgets count from a register picked by its arrival when the SDC is read. No setting
of the router's extraction closes the gap: it has no corner factor, and its capacitance stays 1 to 4% above
sign-off's on the same layout. The router's tree repair extracts afresh inside itself, so it cannot time on the
SPEF files. A route stage split at the routed DEF (extract each corner, read the files into every scene, repair
and reroute incrementally, extract again) was tried on a copy of release 1.0's database and times as sign-off
does; it is not in the flow yet.

Trials of structure A
---------------------

``CLOCK_TREE=regions`` builds structure A (``flow/clock_top.tcl``): a ``sg13g2_buf_16`` root beside the pin, a
trunk with one tap for each of the four channel heights, a driver at each of the eight populated mouths and one
for each spine part, and the 50 clock gates on a tree of their own from the pin (a1, a2) or fed from the trunk's
taps (a3, a4). The builder builds a tree below each driver and below each gate (``-clk_nets``), and buffers ahead of
the drivers and gates bring every tree's mean arrival at the slow corner to the latest one's. Each trial ran the
cts and route stages by hand, four threads, from release 1.0's placed database, and was measured on sign-off-equal
parasitics as above. The scripts of a2 are those of commit 765111b and of a4 those of d3e75ec; a1 and a3 ran on
work trees between them.

Each tree came out well balanced inside itself (2 to 100 ps at the placement estimate), but the trees differ by a
lot. A gate is a leaf of its region's tree, and the tree behind it adds 0.3 to 1.2 ns, so the builder alone put
the registers behind gates up to 1.1 ns after the rest. Listing only the region nets leaves the gated nets
without a tree (slews of 4 to 8 ns), and marking our top as fixed leaves the region nets unbuffered, so each gate
needs a tree of its own and the offsets have to be evened out by us. The placer had put several gates up to 600
um from their registers, beside their enable logic, which added a chain of repeaters behind each. The second trial
moves each gate to the middle of its registers first.

================================  =========  =========  ==========  ==========  =========  =========  =========
Trial                             Slow skew  Related    SRAM        Fast rel.   Insertion  Setup      Hold fast
                                  all (ps)   slow (ps)  slow (ps)   / SRAM      slow (ns)  slow (ns)  (ns)
================================  =========  =========  ==========  ==========  =========  =========  =========
release 1.0 (builder from clk)    660        361        +241        262 / -168  1.60-2.26  +0.016     +0.060
a1 regions, gates as placed       291        252        -115        158 / +100  2.01-2.30  -1.361     +0.079
a2 regions, gates moved           511        479        -232        316 / -111  2.03-2.54  -0.490     +0.054
a3 gates fed from the trunk       413        256        +206        152 / -138  1.70-2.11  +0.151     +0.083
a3n a3, no tree repair at route   423        342        -114        133 / -102  1.59-2.01  +0.139     +0.072
a4 a3 with pads trimmed           436        384        -218        133 / -85   1.71-2.14  -0.052     +0.044
a5 a3, estimates on the corners   461        394        +186        148 / +34   1.50-1.97  +0.204     +0.056
a6 a5, trim adds pads             508        426        -233        179 / +83   1.63-2.14  -0.148     +0.050
b0 builder, estimates on corners  515        312        -247        169 / +140  1.44-1.96  +0.423     +0.075
================================  =========  =========  ==========  ==========  =========  =========  =========

Setup is the worst over both modes; release 1.0's +0.016 ns is in shift mode. The evened-out target in a1 and a2
lands at 2.2 to 2.3 ns at the placement estimate, set by the gated trees that span the spine
(``u_atan_lane.g_stage[7]``, 110 registers over 500 um), against 1.8 ns for release 1.0. A1 met our SRAM
bound at both corners and the related bound at the fast corner, but with 0.4 ns more insertion the port paths
lost their margin: the route stage's hold repair put delay cells on the path from ``m_axis_tready`` and setup
failed by 1.36 ns at the slow corner. In A2 the latest sink is ``u_stream_out.valid_flag_q`` (2.545 ns, 0.39 ns
after the mean), the capture register of that same path, so the route stage's tree repair, which times on the
router's own extraction and kept rounds that changed some 2,000 clock cells and connections, probably spent skew on
it; we did not trace which round.

In a3 each gate is fed through a buffer beside the nearest tap of the trunk (one tap for each channel height, one
for each spine part and one more in the middle), which brings the gates' clock pins to 0.8 to 0.87 ns and the
target to 1.96 ns at the placement estimate. Routed, it is the best so far: both bounds are met at the fast corner,
the related skew at the slow corner falls from 361 to 256 ps and the SRAM offset from +241 to +206 ps, setup gains
in shift mode (+0.507 ns against +0.016) and hold at the fast corner is +0.083 ns. The overflow against the router's
reserves, read from the route stage's congestion report as for release 1.0, is 1,591 tracks against 1,547.

The last two rows show where the rest comes from. Without the route stage's tree repair (a3n) the related skew at
the slow corner is 342 ps and the overflow against the reserves nearly vanishes (1 track), so that repair both
mends and costs. Trimming every tree to within 15 to 50 ps of the target at the placement estimate (a4, with the
last pad of each tree tried in each buffer size and delay cell) made the routed slow corner worse, 384 ps: the
estimate misreads each tree's routed arrival at the slow corner on sign-off's parasitics by up to about 300 ps,
more than the balance it is asked for. Part of that is known: the estimates take the platform's vias at a tenth of
the technology LEF's resistance and one capacitance for both corners.

For a5 and a6 the whole flow ran again (``make route CLOCK_TREE=regions CORNER_RC=1``, four threads) with the
estimates of every stage on sign-off's corners: the platform's wire values times 1.12 at the slow corner and 0.88
at the fast, and every via at the technology LEF's resistance (``flow/corner_rc.tcl``). The route stage's own
reading of setup at the slow corner then came within 7 ps of sign-off's parasitics in a5 (+0.211 against +0.204
ns) and within 66 ps in a6, against 0.13 ns on release 1.0, and the overflow against the reserves fell to 42
tracks in a5 (1,167 in a6). The trees' balance did not follow: the slow corner's related skew was 394 and 426 ps,
with the worst pair in a5 between an atan lane gate's registers, left 0.2 ns early by the trim, and the map
registers of ``u_lin_1``. None of the trials is taken. The code of a5 and a6 is at a4c44ef, where the
corner estimates are on by default; from 387495c they are on request (``CORNER_RC=1``) and the default flow is
release 1.0.1's.

Row b0 is the stock builder's tree from ``clk``, as in release 1.0, with the estimates on sign-off's corners
(``make route CLOCK_TREE=builder CORNER_RC=1``, four threads, scripts of 387495c). It is not a new structure, but it
separates what the corner estimates give from what our top gives. Against release 1.0 the related skew at the slow
corner falls from 361 to 312 ps and the insertion by 0.15 ns, both bounds are met at the fast corner (169 ps, SRAM
+140 ps), the route stage's final congestion report holds one marker (see the correction below), and setup rises to +0.423 ns in shift mode and +0.523
ns in func mode. The route stage's own routed reading of func setup at the slow corner is +0.575 ns, 52 ps above
sign-off's parasitics. The SRAM offset at the slow corner is -247 ps (``u_lin_1``'s read registers late to its
clock pin), and the worst related pair is an atan lane register late to a ``u_lin_1`` map register. So the corner
estimates alone do about as much for the related skew as our top with gates fed from the trunk (a3, 256 ps), and
neither brings the SRAM offset under 150 ps at the slow corner.

From f900465 the project's clock check reads the final layout's own sign-off-equal parasitics of each corner
(``make final-rc``, ``make extract-rc`` for a trial's DEF), so the figures of this page and of the check agree.

What limited structure A was the balance after routing, not the top, which led to the trim below. Structures B and C
were not tried.

Trim on sign-off's parasitics (adopted)
---------------------------------------

The trials above show that the placement estimate misreads each branch's routed delay by more than the balance
asked of it, whatever the top. So the balance moved after routing, onto the parasitics that sign-off reads: the
trim stage (``make trim``, ``flow/trim.tcl`` with ``flow/clock_trim.tcl`` and the planner ``flow/clock_trim.py``),
between the route stage and the final layout. Each round writes the routed DEF, extracts it at the slow and the
fast corner with ``flow/extract.tcl`` (the same extraction as the views and ``make final-rc``), reads both files
into both modes, and reads every sink's clock arrival at both corners. The planner relates sinks as the project's
clock check does (a data path through combinational cells; an SRAM clock pin and the registers at its pins through
buffers) and finds the least delay for each leaf net that brings every related pair within a bound at both corners,
as longest paths over difference constraints (a pad's delay at the fast corner taken as its slow delay over 2.35).
A delay that all leaves below a net share goes in front of that net's driver, and a net whose own sinks need more
than the nets below it (an SRAM's clock buffer on a leaf net, for instance) gets a buffer behind it for those
sinks. Each pad is picked by trying every chain of one or two cells from a menu (inverter pairs from 0.056 ns,
``sg13g2_buf_8`` 0.097 ns, up to the delay cells, at the slow corner) in front of the driver and timing it at a
sink below; then hold is repaired to 70 ps on the same parasitics, the pads are legalized where fill and decap
stood, only the touched nets are routed again, fill and decap are laid again and the layout is extracted afresh.

The first versions missed by what the in-session timing did not see:

- a pad's own short net has no parasitics until it is routed, and a ``sg13g2_buf_1`` driving 14 um of wire took
  0.146 ns where the timer had read 0.10; the timer now sees 0.3 fF a micron of wire on each new net (5 fF for a
  pad beside its driver), which is what the pads' routed nets extracted to;
- a pad joins a net whose parasitics come from the SPEF, and the timer then estimates that net's wire; each try is
  therefore timed from the first pad's input, where the wire to the driver's input will lead once routed;
- resizing the tree's own drivers for a finer step moved the nets beside them as much as the net it was meant for,
  so the tree's cells keep their sizes, and the menu's inverter pairs give the finer steps instead;
- a delay given past what a pair needs cannot be taken back by adding pads, and planning later rounds on the tree
  without its pads (taking each slot's pads out and choosing anew) moved leaves by the error of that subtraction,
  up to 0.1 ns, since a pad's smaller input load speeds its parent net. Later rounds now add pads to the tree as it
  stands, only for pairs over 140 and 100 ps, and a round that leaves the worst pair further from our bounds is
  taken back with its wires.

Rows c1 to c3 ran the trim by hand from b0's routed database (four threads); c4 is the trim stage as committed, from
the same routed database (``make trim``, four threads, scripts of 76308ba and d9fce04; the route stage's inputs are
b0's). The figures come from ``make check-clock-skew`` on the trimmed layout's own parasitics of each corner, except
where noted.

==================================  =========  =========  ==========  ==========  =========  =========  =========
Trial                               Slow skew  Related    SRAM        Fast rel.   Insertion  Setup      Hold fast
                                    all (ps)   slow (ps)  slow (ps)   / SRAM      slow (ns)  slow (ns)  (ns)
==================================  =========  =========  ==========  ==========  =========  =========  =========
b0 builder, estimates on corners    515        312        -247        169 / +140  1.44-1.96  +0.423     +0.075
c1 b0 trimmed, pads added, no wire  438        301        +225        146 / -91   1.54-1.98  +0.378     +0.120
c2 c1 with wire loads and sizes     452        210        -166        130 / +88   1.58-2.04  +0.369     +0.095
c3 c2, planned to 100 and 70 ps     402        207        -161        123 / -97   1.58-1.98  +0.348     +0.117
c4 b0 trimmed, trim stage           386        172        +131        126 / +94   1.59-1.98  +0.371     +0.115
==================================  =========  =========  ==========  ==========  =========  =========  =========

C4 passes the project's clock check at both corners: related 172 ps and SRAM +131 ps at the slow corner, 126 ps
and +94 ps at the fast, against 200 and 150 ps. Its first round took the planner's worst related pair from 328 to
185 ps and the worst SRAM pair from 260 to 136 ps (the planner takes each leaf's latest sink, so it reads a little
above the check); the second round found no leaf that needed 50 ps or more for pairs over 140 and 100 ps, and the
trim ended. The round placed 433 pad cells and routed 1,703 nets again (the pads' and the hold repair's, and those at
cells that the legalizer moved). Setup on the trimmed layout's parasitics is +0.484 ns in func mode and +0.371 ns in
shift mode at the slow corner, TNS 0, and hold +0.115 ns at the fast corner. The insertion at the slow corner is
1.59 to 1.98 ns (mean 1.76) and at the fast 0.64 to 0.87 ns (mean 0.72). The trim stage times on the parasitics that
sign-off extracts, and its readings agree with release 1.1's sign-off run on the same layout within 12 ps: setup
+0.484 ns (func) and +0.371 ns (shift) at the slow corner against sign-off's +0.472 and +0.372 ns, hold +0.115 ns at
the fast corner against +0.112 ns. The route stage before it times on the router's own extraction with the corner
estimates; on b0's routed layout it read func setup 52 ps above sign-off's parasitics.

Overflow, counted again. Release 1.0's 1,547 tracks over the router's reserves is the figure that the route stage
reports when its repair on extracted wires opens an incremental session (GRT-1276), the global routes then in
memory. On that measure b0 has 1,454 tracks. The figure of one track given above for b0 (and the one and 42 tracks
of a3n and a5) came from counting the markers in the route stage's final congestion report, which holds only what
the last incremental route could not place; those figures are not comparable with release 1.0's, and the databases
of a3n and a5 are gone, so they were not counted again. The trim's incremental routes stored no congestion marker
(GRT-1279 in each round), so c4's overflow against the reserves is the route stage's, 1,454 tracks, and detailed
routing ends clean.

What limits the trim is its step: the smallest pad is 56 ps at the slow corner, so leaves that need less stay as
they are, and the margin left is 28 ps on the related bound and 19 ps on the SRAM bound at the slow corner. The
clock network's share of power at the workload peak is in the release record.

Correction, release 1.2.1. The trim's own readings above (the planner's 185 and 136 ps after c4's first round) were
taken with every pad's net timed without wire: the trim set the pads' estimated loads to zero after routing, and the
timer gives a net's load precedence over its extracted parasitics. The project's clock check, which gives every
figure in the table, was not affected. The trim now creates each kept pad anew before routing, which drops the load,
and its reading on release 1.2.1's layout is 5 ps below the check, because the router's timer keeps the load by
the net's name; with new names the reading is 2 ps above it (the power record, Trim margin).
