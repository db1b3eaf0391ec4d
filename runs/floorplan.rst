Floorplan: sizing and the first placements
==========================================

The floorplan was sized from the first synthesis of the full RTL and judged at global placement and
global route, as the plan asks. Seven placements decided its present form. The figures below are
those of the last one (``place-52f5528`` in ``runs.csv``) unless a run is named.

Sizing
------

Synthesis gave 39,939 cells, 7,776 of them registers. Counted at the size of the scan flops that
replace them, the standard cells take 795,823 um2. At 56% of the core outside the macros, with
1,887,186 um2 of macros, the core is 2228.64 x 1485.54 um and the die 2238.24 x 1493.10 um
(ratio 1.499). The floorplan check reads 55.90% on the placed layout, the rest being row
rounding. The plan's first estimate was 2150 x 1434 um for 0.67 mm2 of cells, and the RTL came out
about 19% larger, which grew both sides by 4%.

Each wall stacks 1,259.07 um of macros, which leaves 226.5 um of the core's height for the gaps:

==================  =========  ====================================================================
Gap                 Height     Holds
==================  =========  ====================================================================
L0/L1, N0/N1        55.6 um    Channel: input and capture registers of two map macros, bin selection
L1/L2, N1/N2        26.0 um    Opening for the sample stream (west) and the estimates (east), no cells
L2/L3, N2/N3        55.6 um    Channel, as L0/L1
L3/S0, N3/S2        4.0 um     Back to back, no rows
S0/S1, S2/S3        43.6 um    Channel of the state macros
S1/Q0, S3/Q1        4.0 um     Back to back, no rows
Q0, Q1 to edge      37.4 um    Channel of the queue macros
==================  =========  ====================================================================

Each channel gets 30 um and shares the rest of the height in proportion to the cells that it
holds, so the map channels come out 12 um taller than the plan's 44 um and the queue channels
smaller. The opening needs 26 um because its 70 pins sit on Metal3 and Metal5 at one track pitch
and its wires need about as many tracks again after the router's reserve.

Densities after placement, cells over row area (the openings have rows but are blocked)::

    region                  cells um2    rows um2  density
    u_lin_0/u_lin_1             28022      35584    78.7%
    u_lin_1/u_lin_2                 0       8896     0.0%
    u_lin_2/u_lin_3             28433      35584    79.9%
    u_state_0/u_state_1         16589      24785    66.9%
    u_queue_0/edge               9125      24413    37.4%
    u_noise_0/u_noise_1         27125      35584    76.2%
    u_noise_1/u_noise_2             0       8896     0.0%
    u_noise_2/u_noise_3         27670      35584    77.8%
    u_state_2/u_state_3         16105      24783    65.0%
    u_queue_1/edge               7597      24412    31.1%
    spine                      638638     975770    65.4%

The spine runs at 65%, below the 68 to 75% that the plan feared, because the channels now carry
their bin selection, some 0.16 mm2 of cells in all. The map channels are the densest rows of
the block, at 76 to 80% once repair buffers have joined the registers.

First placement: congestion at the channel mouths
-------------------------------------------------

The first floorplan (``fp1-equal-channels``) had four equal channels of 51.8 um, a 30 um opening
with rows, and no constraint on where cells went. The placer spread the spine's logic into the
channels at the same density as everywhere else, and pulled some capture registers away from their
macros. Global route reported::

    Total          1397831        462653           33.10%            15 / 10 / 16653
    [INFO GRT-9011] Tightest area (1483.2, 1080.0) (1512.0, 1108.8) um: 200% of what detailed
    routing can fill; 4.0% of the die is above 100%.

and the worst setup path was a capture register 800 um from its macro::

    6.749 ^ u_noise_1.u_macro/A_DOUT[27]
    7.447 ^ rebuffer11988/X (sg13g2_buf_1)      0.929 ns slew, 0.147 pF
    -0.190   slack (VIOLATED)

About 570 to 610 nets crossed the mouth of each map channel: every macro input came from a
register in the spine (150 nets for two macros), every read bit left for the lanes (128), and the
spine's own cells in the channel added the rest. A 52 um channel has about 250 horizontal tracks
on Metal3 and Metal5, and the Metal5 tracks over the macros cannot be reached from inside the
channel, since no signal layer runs north-south over a macro.

Changes
-------

Each change was judged by a new placement and global route. In ``runs.csv``, WNS and TNS are
setup at the slow corner after placement, hold is the fast corner's before any hold repair,
overflow is the route probe's total, and area is the placed standard-cell area. The runs marked
``work tree`` ran on uncommitted flow scripts, which landed with ``fp6`` in ``6511e8f``, while the
RTL was still changing underneath, so their cell areas differ a little.

============================  ========  ========  ==========================================================
Run                           Overflow  WNS (ns)  Change
============================  ========  ========  ==========================================================
fp1-equal-channels            16,653    -0.190    first floorplan
fp2-channel-regions           111,452   -0.863    wrapper cells held in their channels by placement regions
fp3-regions-no-resize         18,933    -0.123    no sizing or buffering inside global placement
fp4-bin-selection             5,992     -0.845    bin selection and hold multiplexers join the regions,
                                                  channels weighted by their cells
fp5-openings-repair           3,843     0.651     openings kept free of cells, setup repair after placement
fp6-channel-feeds             2,602     0.646     one buffer per channel on nets that reach several channels
place-52f5528                 2,127     0.711     the same flow on the RTL of that commit
place-e22237e                 2,841     0.533     ECO output registers at the east pins, clock nets without feeds
============================  ========  ========  ==========================================================

``fp2`` failed badly: buffers that the placer added while it sized and buffered joined no region,
so they landed outside the channels (in the opening and beside the macros), and 45.8% of the die
went over capacity with wires that crossed the macros north to south. From ``fp3`` on, global
placement changes no cells, the regions are removed after it, and repair follows.

In ``fp3`` the register buses still crossed the mouths once for every register, because each data
register's hold multiplexer was a cell of the spine. In ``fp4`` the logic that feeds only a
channel's registers, and the logic that reads only one channel's capture registers (the RTL's
per-channel bin selection), joined the channel. The map channels then sent out 160 nets instead of
413, and overflow fell to 6,000. A 20 um opening with rows, however, filled with spine logic and
was too narrow for its stream, so ``fp5`` widened it to 26 um and blocked it for cells.

The remaining overflow sat along the die's west and east edges. The bin selection signals reach
both map channels of a wall, and their shortest trees ran north-south behind the macros, in the
4.8 um margin between die and core. ``fp6`` splits such nets at placement with one buffer at each
channel's mouth, 481 buffers in all. (Nine of them went onto clock nets, which the clock tree
should distribute; from ``e22237e`` on, clock nets are left out.) Global route then reads::

    Metal2          109496         49100           44.84%             0 /  7 / 433
    Metal3          220297        105692           47.98%             7 /  0 / 1144
    Metal4          306855        102912           33.54%             0 /  3 / 120
    Metal5          695995        139127           19.99%             3 /  0 / 430
    Total          1332643        396831           29.78%            10 / 10 / 2127
    [INFO GRT-9011] Tightest area (2203.2, 1051.2) (2238.2, 1080.0) um: 123% of what detailed
    routing can fill; 0.5% of the die is above 100%.

Congestion map
--------------

Overflow from the route probe's congestion report, summed over 100 x 100 um tiles, north at the
top, west on the left (``place-52f5528``)::

     y \ x  0    100  200  300  400  500  600  700  800 ... 1400 1500 1600 1700 1800 ... 2200
    1200    7    1    0    1    5    0    0    0    0        3    0    2   24   40        39
    1100    0    0    0    0    0    0    0    0    0        0    0    0    0    0        69
    1000   23    0    0    0    0    0    0    0    0        0    0    0    0    0        77
     900   23    0    0    0    0    0    0    0    0        7    0    0    0    0        62
     800   26    1    0    2   30  264  200  102    5      186   91    3   17   45        56
     700   18    0    0    5   39  204  150   71    1       81   42   10   14   26        13

All other tiles are below 10. What is left sits at the inner ends of the L2/L3 and N2/N3
channels, which also take the wires of the opening above them, and at the east opening's pins.
First fp1 for comparison (same tiles)::

    1200   73   37   70   90   92  410  748 1186   59      733  896  522  176  103        72
    1000  164   74   83   91   69   41  117  356   33      250  145   32   44   57       142
     800   88   59   80   87   78  378  667 1137  100      806  915  576  151   94        88

Open
----

Nothing here is routed. The route probe uses the router's reserves of 0.65, 0.5 and 0.15 on
Metal2, Metal3 and Metal4/5, and detailed routing of the map channels at 76 to 80% density is the
main risk left. Hold at the macro inputs (-0.28 ns at the fast corner, before any hold repair)
will add delay cells in the channels. The spare-cell groups, decap and the ECO's output registers
have room in the spine (65%) but are not placed yet. Timing at placement uses ideal clocks.
