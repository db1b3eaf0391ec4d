Routing: from 2,841 overflow to a routed, filled layout
=======================================================

The placed design of ``e22237e`` left 2,841 tracks of overflow at global route, at the inner ends
of the L2/L3 and N2/N3 channels and along the east edge. This record covers the floorplan and
placement changes that took it down, judged at global route (``make route-probe`` on a copy of the
flow), and the stages that followed: spare cells, clock tree, repair in both modes, routing, decap,
fill and the GDS. Rows ``gr1`` to ``gr15`` in ``runs.csv`` are the probes, whose WNS, TNS and
hold are read on the global routes (slow corner for setup, fast for hold, ideal clocks), and
``route-1`` is the first run of the whole flow.

What overflowed
---------------

Three things filled the channel mouths and the 4.8 um margin behind the walls.

The map channels were sized by their cells, 55.6 um each, but what they run short of is
horizontal tracks. Every map bus and read bit passes the mouth, and the macros' pins are spread
along their whole 784 um, so the wires in a channel thicken towards its mouth. The map channels
overflowed by one to three tracks a gcell from 300 um inside the channel to the mouth.

Some logic joins the two map channels of a wall: the noise bins of N0/N1 meet those of N2/N3 in
nand4 cells that the floorplan had put into the lower channel, and setup repair rebuilt such cones
with new cells (``remap*``) that landed deep in one channel and read the other. Those nets have no
vertical track except the die's margin behind the macros, where the congestion report showed them
(``rebuffer*`` and ``remap*`` nets, 9 tracks over a capacity of 12 in every gcell of the east
edge from y 823 to 1234)::

    DRV rebuffer58995/X sg13g2_buf_1 2100.0 1249.4
        remap58810/D sg13g2_nand4_1 1960.9 806.9

Setup repair also removed 873 buffers at placement, among them the channel feeds, and rebuffered
the bin selection signals so that one buffer in the N0/N1 channel drove loads in both channels.
Keeping the feeds under ``dont_touch`` did not help (``gr2``): 60 of them then stood on one spot
at each mouth.

Changes
-------

==============================  ========  ============================================================
Run                             Overflow  Change
==============================  ========  ============================================================
place-e22237e                   2,841     (start)
gr1-inner-channels              731       inner map channels 64.9 um, state 38 um, queue 30 um
gr2-feeds-kept                  1,201     channel feeds under dont_touch (dropped)
gr3-no-rebuilt-cones            678       setup repair at placement rebuilds no cones
gr4-alley-10                    929       walls 10 um in from the core edge
gr5-joining-cells-in-spine      1,177     selection cells that read two channels join no channel
gr6-alley-16                    390       gr3 to gr5 together, alley 16 um, state channels 40 um
gr7-core-55                     207       core at 55%, alley 20 um, both map channels 61 um
gr8-core-52                     181       core at 52%, state channels 44 um
gr9-outer-56                    825       outer map channels back to 56 um (dropped)
gr10-state-48                   76        state channels 48 um, queue 30 um
gr11-core-50                    51        core at 50%
gr12-feeds-spread               109       feeds in a column across each mouth, ECO cells out of the alley
gr13-margin-alley-54            48        alleys moved out of the core into the die margin, core at 54%
gr14-margin-alley-55            258       core at 55%
gr15-margin-alley-54.5          79        core at 54.5% (kept)
==============================  ========  ============================================================

Runs ``gr7`` to ``gr12`` put the alleys inside the core, which moved the walls off the core edge
and took the utilization under the 56 +- 2% that the floorplan check holds, so the check failed
on them. From ``gr13`` the alley is a wider die margin (42 sites, 20.16 um) on the east and west,
the walls stand flush with the core again, and the core is sized for 54.5% (54.4% measured). The
die is 2,272.32 x 1,515.78 um, 34 um wider and 23 um taller than at ``e22237e``.

The result, as committed:

- the map channels share what the state channels (48 um) and queue channels (31 um) leave,
  68.1 um each. After placement the map channels hold their cells at 61 to 63%, the state
  channels at 54 to 56%, the queue channels at 34 to 42% and the spine at 65%;
- the alleys carry the nets that join the two map channels of a wall;
- selection cells that also read another channel's cells stay in the spine (64 cells);
- setup repair at placement rebuilds no cones (``-skip_remap``);
- the feeds of a channel stand in a column across its mouth, ordered by where their loads lie.

The overflow that is left is against the router's reserves only (0.65 on Metal2, 0.5 on Metal3,
0.15 above)::

    [INFO GRT-9010] 42 gcell edges exceed the adjusted capacity by 44 tracks; all have free tracks.

It moves between runs by about as much as it is (``gr13`` and ``gr14`` differ only by 0.5% of
utilization), and it sits at the inner map channels' mouths and the stream openings' mouths in
the spine. After the clock tree and repair it is 181 tracks in the route stage of ``route-1``, all
with free tracks, and detailed routing ends clean. This is short of the aim of no overflow at
all, which is still open.

The first sign-off run found 138 ports that met logic with no buffer between. The place stage
now puts a buffer on every switching port, and the openings' outer ends keep a pocket of rows,
60 um long, for the stream ports' buffers (80 inputs, 77 outputs in all). The long stream wires
are then driven from these buffers, which also ended the antenna repairs at the stream inputs.

Spare cells
-----------

Groups of nand2, nor2, inv, buf, mux2 and dfrbp stand on a staggered grid over the spine (at most
86 um from any point), along the middle of every channel, and beside any cell that these leave
more than 90 um away. The logic spares and their tie cells are under ``dont_touch``; the spare
flops are clocked from ``clk`` and stay free, so that the tree takes them as sinks. One more group
(and2, nor2b, nand2, inv, buf) stands beside the estimate-valid and frame-fault registers at the
east pins for the metal-only ECO.

=========================  =====================================
Groups                     121 (120 on the grid and channels, 1 for the ECO)
Spare cells                725, 1.53% of 47,497 cells, with 242 tie cells
Farthest cell from a group 87.1 um
=========================  =====================================

Clock tree and repair
---------------------

The tree is built from ``clk`` with the library's fanout limit of eight and 150 ps of skew at
most. The SRAMs leave ``clk`` while it is built and then hang one level above the leaf buffers of
their input registers, through a buffer like those, so that an SRAM sees the latency of its
registers. The SDC is read again with the tree built, in the functional and shift modes at the
slow and fast corners, and setup and hold are repaired in all four, hold with 0.1 ns of margin.

=========================  =====================================
Sinks                      7,896
Latency                    1.430 to 1.568 ns, skew 139 ps
Hold buffers               1,902
=========================  =====================================

Routing
-------

Before global routing, input pins whose loads lie more than 200 um off get an antenna diode
beside their first far load (one pin in ``route-1``). Before the port buffers, two stream inputs
(``s_axis_tdata[27]``, ``s_axis_tuser[1]``) kept a Metal5 antenna ratio of 368 against 200, which
neither the global router's repair nor metal bridges mended, and 80 pins took a diode. Decap and
fill cells go in before detailed routing; decap takes 84.4% of the free row space. Detailed
routing ends with no violation and no antenna violation, on Metal2 to Metal5.

Timing of the routed design on extracted parasitics (the router's extraction with the platform's
rules), in ns:

========  =========  =========  =========  =========
Mode      Setup,     Hold,      Setup,     Hold,
          slow       slow       fast       fast
========  =========  =========  =========  =========
func      +0.604     +0.088     +2.650     +0.066
shift     +1.120     +0.088     +3.325     +0.066
========  =========  =========  =========  =========

TNS is 0 in every scene. Sign-off's own extraction reads setup +0.566 ns and hold +0.064 ns on
this layout (``runs/signoff_first.rst``). With the margins that ``f516ad4`` gives the repair at
global route, the route stage reads 189 tracks of overflow, and sign-off +0.540 ns and +0.051 ns.

Fill and GDS
------------

KLayout merges the cells' layouts into the routed DEF and adds fill on the filler datatype of
Metal1 to Metal5, TopMetal1 and TopMetal2: boxes on a grid, smaller boxes and strips in the gaps,
kept 0.45 um from the layer's own shapes (3 um on the top metals) and off the macros below
Metal5. Metal2 still lacked 2% of the kit's 35% global minimum after those, because the cells'
pin vias leave only narrow gaps, so a layer near its minimum also takes the free space itself,
cut every 4.5 um. Global densities of ``route-1``:

==========  =======  =========
Layer       Drawn    With fill
==========  =======  =========
Metal1      46.8%    47.5%
Metal2      25.3%    37.4%
Metal3      29.6%    36.4%
Metal4      33.6%    44.4%
Metal5      19.5%    46.4%
TopMetal1   19.5%    32.9%
TopMetal2   0.0%     47.7%
Activ       39.8%
GatPoly     19.8%
==========  =======  =========

The final stage takes about 12 minutes, most of it in the fill of Metal1 to Metal3.
