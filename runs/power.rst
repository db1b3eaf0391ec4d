Power at the workload peak
==========================

Release 1.1 reads 152.89 mW at the workload peak: sign-off's power check on the routed ECO layout, over the
``workload`` run between the bench's ``peak_start_ns`` and ``peak_end_ns`` (490 cycles of the fourth frame's
sample packet, one sensor a cycle). This record breaks that figure down, adds the frame average and the idle
power, and gives the reason for each change that release 1.2 makes.

How the figures were made
-------------------------

Every power figure below is sign-off's own (``power_mw`` and its parts in ``report.json``), at the typical corner
with the typical parasitics and the activity of the workload run on the routed netlist. The breakdown by unit and
kind comes from the same run's per-instance table (``power/instances.tsv``), its clock and sequential groups
(``power/clocks.log``) and the activity it used, by ``make power-breakdown POWER_RUN=<run folder>``
(``scripts/power_breakdown.py``). A register's power is split into a clock-pin share and a data share: a register
whose output does not move in the window spends only clock-pin power, and the median of those registers of each
cell, scaled to a clock edge in every cycle, gives the clock-pin share of every register of that cell (5.17 uW for
``sg13g2_sdfrbpq_1`` at 120 MHz). This split is an estimate.

Macro accesses come from ``make power-monitor``, the same workload run in the simulator with a monitor beside the
locked bench (``scripts/power_monitor.sv``). It counts each macro's enabled cycles in the peak window and the
accesses whose data the function uses. A linearity read is used when its sample is not weak and the macro holds
the final bin or the next one, and a noise read when its sample is not weak. State and queue accesses come
straight from issued operations and stored measurements.

The frame average and the idle power are the same power analysis with the window moved, each in a run of its own
with its own output folder (``make power-windows``): ``signoff/rubellite_tpe_frame.toml`` takes one whole frame
period, from the fourth frame's strobe at 101,733.4 ns to the fifth's at 121,732.6 ns (2,400 cycles, 20 us), and
``signoff/rubellite_tpe_idle.toml`` the time between frames, from ten cycles after the fourth frame's last
estimate beat (110,166.4 ns) to the fifth strobe. The times are those that the monitor prints.

Note that sign-off's power takes each macro's access energy from the Liberty ``when`` conditions of its clock pin
(``A_MEN & A_REN`` for a read), and weighs each condition by the product of its pins' high times, as if the pins
were independent. Our enable and read pins come from one register, so a macro enabled in a share d of the cycles
counts d squared of its access energy. At d = 1 (the linearity maps of release 1.1) the figure is exact. At
d = 0.25 (each noise map) sign-off counts 0.53 mW where the accesses cost 2.07 mW. The table of macros gives
both figures, and the access figure is the one that the chip's supply sees.

Release 1.1 at the peak
-----------------------

Run: ``make signoff`` in a clean clone of 5f17be7 (release 1.1), block configuration.

===================  ======  =====
Kind                 mW      Share
===================  ======  =====
Macros               76.34   49.9%
Clock tree buffers   17.59   11.5%
Trim pads            1.46    1.0%
Clock gates          0.23    0.2%
Register clock pins  35.04   22.9%
Register data        8.74    5.7%
Logic                13.46   8.8%
Fill and decap       0.02    0.0%
Total                152.89  100%
===================  ======  =====

Sign-off's own groups: internal 130.43 mW, switching 22.43 mW, leakage 0.04 mW; clock network
(``clock_power_mw``) 19.28 mW, sequential 43.78 mW, combinational 13.48 mW, macros 76.34 mW.

By unit. Clock tree buffers, trim pads and logic are placed at the top level by the layout and are not
attributed to units; registers include their clock-pin share.

=============================  ======  =========  ====  =====
Unit                           Macros  Registers  Gate  Total
=============================  ======  =========  ====  =====
Kalman lane                    0       11.49      0.08  11.57
Arctangent lane                0       9.41       0.05  9.46
Linearity maps (4)             33.12   4.25       0.04  37.37
Noise maps (4)                 2.12    2.02       0.02  4.16
Mover state (4)                26.30   2.01       0.03  28.35
Measurement queue macros (2)   14.80   0.92       0.02  15.73
Scheduler                      0       2.44       0     2.44
Router                         0       2.41       0     2.41
Configuration                  0       2.22       0     2.22
Measurement queue control      0       2.10       0     2.10
Stream output                  0       1.23       0.02  1.25
Noise unit                     0       1.02       0     1.02
Stream input                   0       0.92       0     0.92
Frame control                  0       0.55       0     0.55
Spare flops (top level)        0       0.77       0     0.77
Clock tree, trim pads, logic   0       0          0     32.54
=============================  ======  =========  ====  =====

Macros in the peak window (490 cycles; monitor counts, sign-off's power per macro, and the access energy of the
same counts at the Liberty's energy per access):

============  =================  ================  ============  =============
Macro         Enabled cycles     Used accesses     Sign-off mW   Access mW
============  =================  ================  ============  =============
u_lin_0       490 read           0                 8.28          8.27
u_lin_1       490 read           490               8.28          8.27
u_lin_2       490 read           188               8.28          8.27
u_lin_3       490 read           0                 8.28          8.27
u_noise_0..3  122 or 123 read    all (no weak)     0.53 each     2.07 each
u_queue_0, 1  490 write, 355 rd  all               7.42, 7.38    8.21 each
u_state_0..3  466 write, 472 rd  all               6.55 to 6.61  6.82 each
============  =================  ================  ============  =============

Three of every four linearity reads are not used: every sample reads all four macros, because the bin is known
only at stage 8, three cycles after the read leaves, while it needs one macro, or two when its bin is the last of
a macro. In the workload the movers' phases fall in bins 4 to 8, so ``u_lin_0`` and ``u_lin_3`` are read 490
times and used never. The noise maps already read only the macro of the sensor's bin. State and queue accesses
are one per operation or measurement, and none is spare. Note that the monitor counts no faulted sensor or
configuration beat in the window, so none of their reads is spent there.

Registers. Of the layout's 7,776 flops (120 of them spares), 4,246 sit behind a clock gate. The ones that do not
are in the configuration (425, all still at the peak), the measurement queue's counts (403, 393 still), the router (436, 281 still), the
scheduler (404, 187 still), frame control (106), the noise unit (148), the stream input (140) and the SRAM
wrappers' address and write-data registers (about 80 each, of which the 64-bit write data of the map macros
loads only on configuration writes). They cost about 5.2 uW each at the peak whether they load or not.

Frame average and idle
----------------------

Runs: ``make power-windows`` on release 1.1's layout (the clean build of 5f17be7), ``--only power``.

===================  =============  ==============
Kind                 Frame (20 us)  Idle (11.6 us)
===================  =============  ==============
Macros               4.72           0.00
Clock tree buffers   11.06          8.89
Trim pads            1.14           1.05
Clock gates          0.13           0.09
Register clock pins  22.81          18.97
Register data        2.25           0.08
Logic                3.25           0.01
Total                45.38          29.11
===================  =============  ==============

Sign-off's clock network figure is 12.33 mW over the frame and 10.03 mW idle. Between frames the block has
nothing to do for 58% of the period (11.6 of 20 us), yet it burns 29 mW there. The macros are off, as their
enables are low, but every register on the free-running clock and the clock tree that reaches it keep toggling:
the router, configuration, scheduler and measurement-queue control take 2.1 to 2.3 mW each, the arctangent
lane's ungated stages 1.5 mW, and the clock tree 9.9 mW.

Changes
-------

Each change answers a row above. The RTL changes are post-freeze changes: the locked bench passes on RTL and
netlists, coverage stays at 100% of lines and branches, and the mutants stay at their bars.

**Linearity reads (macros, 33.1 mW of the linearity maps).** The lane now knows at stage 5 which macros can
hold the sample's final bin and the next one. The six CORDIC iterations after stage 5 turn the phase by at most
320 (the sum of their angles, in units of 2^-20 of a turn), so the bin at stage 8 is the one at stage 5 unless the
phase lies within 320 of a bin edge, where both neighbours are read. A sample reads one macro, or two when its
bins straddle a macro. An assertion (``lin_bins_read``) checks at every selection that both candidate bins' macros
were read three cycles earlier; it fails on the workload with the margin set to 0. In the peak window the monitor
counts 689 linearity reads where release 1.1 made 1,960 (678 used).

**Clock gates on banks that load under an enable (register clock pins, 35.0 mW at the peak, 19.0 mW idle).** Each
register bank that loads under an enable, or that loads every cycle although the macro behind it ignores the
value while its enables are low, now sits behind a ``tpe_clock_gate`` whose enable is the load condition:

==============================  ==========================================================================
Unit                            Banks behind new gates
==============================  ==========================================================================
SRAM wrappers (14)              Map address (9 bits) on a read or write, map write data (64) on a write;
                                state and queue read address on a read, write address and data on a write
Configuration                   Packet registers, each register word, each segment entry, the mover-state
                                beat
Measurement queue control       Closing and drop counts, the per-mover counts in eight groups of 16 movers
Router                          Both skid entries and each of the eight window entries
Frame control                   Walk index, the fault, weak and outside counts, the status fields, the
                                strobe bookkeeping
Noise unit                      Stages 9 to 11 and the measurement output
Arctangent lane                 Stages 9 to 11
Stream input                    Both skid entries
==============================  ==========================================================================

The scheduler stays ungated: its rotation entries load under an enable that passes the admission logic (a
128-to-1 count multiplexer and a priority encoder), and synthesis gave the gate's enable -0.11 to +0.72 ns of
slack. Four configuration words that reset to all ones (the covariance ceilings and limits) also open their
gates while the reset is asserted, since in simulation a reset that is low from time zero gives no falling edge
and these registers take their reset value at a clock edge. Registers behind a gate: 6,586 of 7,776 at
synthesis against 4,246, with 127 gates against 50.

Hypotheses not taken. Operand isolation on the multiply and CORDIC stages would save little: logic is 13.5 mW
(8.8%) in all, and those stages' registers are already behind stage gates, so their operands hold when the
stage holds no valid data. Whole units gated between frames would add a gate above the ones that now stop every
idle bank, for the clock tree's top alone.

Layout for the gated RTL
------------------------

The gated RTL needed four changes of the layout flow before its tree met our skew bounds, each found on a failing
stage:

- The floorplan sized the core from the netlist's cell area at 56%. The gated RTL has 762,000 um2 of cells against
  the frozen RTL's 797,000, so the die shrank and the walls, grid and pins moved (trial p1 below ran on that smaller
  outline). The core is now the one fixed at RTL freeze, and the pins are placed from release 1.1's abstract. The
  floorplan and utilization checks now hold the frozen outline and allow the cells to fill it less than 56%.
- The SRAM clock tap search found no free-running parent for ``u_noise_3``, whose input registers now sit behind
  gates; it now walks up to four levels.
- The new wrapper gates of two channels of a wall shared a tree net driven from the spine, whose route ran 2.8 mm
  round the north edge and behind the macros (1.7 ns of slew, -1.28 ns of setup at the slow corner). The channel
  pass now moves such sinks, and puts a copy of their driver at the mouth of the second channel where no tree net
  within 40 ps has room.
- The router left a rail via's Metal5 landing 0.17 um short of a VSS stripe after the routed tree's repair (four
  spacing violations on one net, no signal net to move). Such same-net gaps now get a patch of the supply net.

With these the stock tree on ``sg13g2_buf_8`` at every inner level (trial p2) took 16.67 mW of clock network, over
release 1.0.1's 16.09 mW, and 280 trim pads brought related pairs only to 195 ps at the slow corner, 5 ps inside the
bound. Its shift-mode setup fell to +0.051 ns on the reset path from ``rst_n``, whose budget counts from the mean
clock arrival, which the pads had moved later. Left to size each level by its load (trial p3, now the flow's
default), the builder's tree comes out with 115 ps of skew at the tree stage instead of 210 ps, the trim needs far
fewer pads, and the clock network takes 13.58 mW.

Both changed checks were seen to fail on bad inputs: the floorplan check on the placed DEF with release 1.0's die
(2272.32 x 1515.78 um: ``FAIL outline``), and the utilization check on the final DEF with its twenty lowest rows
removed (core 2229.60 x 1466.64 um: ``check_utilization: FAIL``).

Release 1.2 at the peak
-----------------------

Run: ``make signoff SIGNOFF_ARGS=--record`` on the work build of commit 00b9762's flow (SIGNOFF PASS on the block,
31 passed, and on the ECO, 32 passed), and ``make power-windows`` on the same layout. The clean ``make signoff`` of
release 1.2 at fb64cf9 built byte-identical final and ECO DEF files and read the same figures. The monitor's frame times and
macro counts are the same as for release 1.1 apart from the linearity reads, since the function is unchanged beat for
beat.

===================  ======  =============  ==============
Kind                 Peak    Frame (20 us)  Idle (11.6 us)
===================  ======  =============  ==============
Macros               52.89   3.63           0.00
Clock tree buffers   12.03   6.33           4.46
Trim pads            1.08    0.60           0.46
Clock gates          0.47    0.30           0.24
Register clock pins  24.19   9.42           4.66
Register data        8.63    2.37           0.02
Logic                12.84   3.13           0.01
Fill and decap       0.02    0.02           0.02
Total                112.16  25.81          9.87
Clock network        13.58   7.23           5.16
===================  ======  =============  ==============

Against release 1.1 the peak falls by 40.73 mW (26.6%), the clock network by 5.70 mW to 13.58 mW (12.1% of the
total; release 1.0.1 had 16.09 mW), the frame average from 45.38 to 25.81 mW and the idle power from 29.11 to
9.87 mW. Of the peak's saving, 23.45 mW is in the linearity macros (sign-off's figure; by the access counts,
1,271 fewer reads of 68.9 pJ in 490 cycles, 21.4 mW). Note that sign-off's macro figure counts ``u_lin_2``, read in
41% of the cycles, at 1.39 mW where its reads cost 3.36 mW, for the reason given above.

What is left at the peak: the state and queue macros (41.1 mW, every access used), ``u_lin_1`` (8.3 mW, read in
every cycle because the workload's phases fall in its bins), the Kalman and arctangent lanes' registers (20.1 mW,
behind stage gates that are open in nearly every cycle; 1,038 of the Kalman lane's registers hold still while
clocked, about half of them the high bits of the state carried down the stages and 128 the loaded flags), and the
clock tree that reaches them.
Between frames, 9.9 mW remain: the free-running registers (the scheduler's 404, the 119 spare flops, the wrappers'
enable registers) and the tree's upper levels, which run in every cycle.

Trials
------

Timing and skew from each trial's whole sign-off run where there was one, else from the trim stage's extraction at
sign-off's corners (which matched sign-off within 3 ps on p2); p3's skew is the project's clock check on the final
layout. Skew is the worst related pair and the worst SRAM pair at the slow and the fast corner, in ps, against our bounds of 200 and 150 ps. Overflow is the global route before
detailed routing, in tracks over the router's reserves; none exceeds the physical tracks. ``runs/power.csv`` holds the
same rows with the shares and the frame average where it was measured.

=====================  ======  =====  =====  ======  ======  ======  ========  ========  ========
Trial                  Peak    Clock  Macro  Setup   Setup   Hold    Related   SRAM      Overflow
                       mW      mW     mW     func    shift   fast    slow/fst  slow/fst
=====================  ======  =====  =====  ======  ======  ======  ========  ========  ========
Release 1.1            152.89  19.28  76.34  +0.472  +0.372  +0.112  172/126   131/94    1,454
p1 linearity reads     124.76  17.03  52.90  +0.175  +0.855  +0.092  162/75    122/80    1,728
p2 all gates           115.99  16.67  52.89  +0.288  +0.051  +0.119  195/120   135/91    1,866
p3 tree sized by load  112.16  13.58  52.89  +0.284  +0.413  +0.117  193/122   99/54     196
p4 pads laid anew      112.20  13.62  52.89  +0.277  +0.413  +0.117  165/122   100/54    196
=====================  ======  =====  =====  ======  ======  ======  ========  ========  ========

p1 carries the linearity reads and the gates on the lane's stages 9 to 11 and the stream input, on the outline
that the old floorplan sized from its smaller netlist; its power was taken on the trimmed DEF with ``--only
power``. p2 adds every other gate and the layout fixes above. p3 adds the loaded flags' gate and lets the tree
builder size each level, and is release 1.2's layout. p4 lays the trim's kept pads anew instead of zeroing their loads (Trim margin, below)
and is release 1.2.1's layout; its frame average is 25.83 mW and its idle power 9.89 mW.

Trim margin
-----------

Release 1.2's trim ended with its worst related pair at 177 ps by its own reading, while the project's clock check
read 193 ps on the same layout and parasitics. The cause was in the trim's timing session. While a round places
pads, it gives each new pad's net the wire it will have as a load (``set_load``), and after routing it set those loads
to zero. The timer gives a net's load precedence over the net's extracted parasitics and has no command that takes a
load back, so from the first round on every pad's net was timed with no wire at all. On release 1.2's final layout a
probe session read the clock at ``u_config.segment_base[50]`` at 2.3876 ns on the extracted parasitics and at 2.3616 ns
once the 402 pad nets had a zero load, where the trim's own table had 2.3622 ns (slow corner, with the constraints'
derates). The pads in front of that register's leaf made it about 25 ps later than the trim saw. The same loads were
set in release 1.1's trim.

A pad that is kept is now created anew before the round's routing, cell and net under their old names. In OpenROAD's
timer that leaves it without a load, since the timer drops a load with the net and cell it was set on (a probe also
showed that a new pad in the slot of a removed one takes none of its load); the router's timer, which runs the trim,
behaves otherwise, as found later (below). An estimated load still held at extraction stops the stage;
that check was seen to fail on a net left with its load.

With the loads no longer zero, the pads of the first round leave the worst related pair at 195 ps (the trim's
reading, slow corner, derated). Aimed at 140 ps, the later rounds delayed two leaves and ended at 188 ps, since the rest of the
pairs over 140 ps needed less than the smallest pad (56 ps). Aimed at 120 ps they placed 16 pads and ended at 168 ps,
and the project's clock check reads 165 ps on the final layout.

======================================  =======  ========  ========  =====  =======  =======
Trim                                    Reading  Related   SRAM      Pads   Setup    Hold
                                        slow     slow/fst  slow/fst         func     fast
======================================  =======  ========  ========  =====  =======  =======
Release 1.2, zero loads, later at 140   177      193/122   99/54     402    +0.284   +0.117
t1 pads laid anew, later at 140         188      193/122   100/54    402    +0.276   +0.117
t2 pads laid anew, later at 120         168      165/122   100/54    414    +0.277   +0.117
======================================  =======  ========  ========  =====  =======  =======

The reading is the trim's worst related pair on its last extraction, in ps, with the constraints' late derate of
1.05. Related and SRAM are the project's clock check on the layout's parasitics (for t1 on its trimmed DEF, ``make
extract-rc``); setup and hold are sign-off's for release 1.2 and t2 and the trim's extraction for t1. On t2 the
margin to our bounds at the slow corner is 35 ps on the related pairs and 50 ps on the SRAMs, where release 1.1 kept
28 and 19 ps. t2 is release 1.2.1's layout.

The trim's reading still falls short of the check, by 5 ps on t2 (168 ps derated is 160 ps) and by 14 ps on t1 (188
ps derated is 179 ps, against 193 ps), on the same pair as in release 1.2. A fresh session of the router on t1's
trimmed database and its extracted parasitics reads the clock at ``u_config.segment_base[50]`` at 2.3883 ns, as a
fresh OpenROAD session does on its DEF (2.3878 ns), where the trim's table had 2.3738 ns: the two pads of round 0 in
front of that register's gate time about 11 ps faster in the trim's own session. The cause is the same load in
another form. The router's timer, which runs the trim, keeps a net's load by the net's name, so a pad laid anew
under its old name takes the 5 um estimate back, and the estimate then stands for the routed wire (about 18 um for
``clock_trim_4450_net``). In a session of the router, a load of 1.5 fF on that net gives 1.7921 ns at the next
pad's input against 1.7966 ns on the extracted wire, the same after the pad is laid anew under its name and the
parasitics are read again, and 1.7967 ns once the new net keeps a name of its own. OpenROAD's timer drops the load
with the net, which is what the probes on release 1.2's layout had shown.

``TRIM_PAD_NAMES=fresh`` keeps the new names (trial t3, off by default, since the release is signed off with the old
names; t3 ran with the renaming taken out, and ``make trim TRIM_PAD_NAMES=fresh`` at 191df57 gives the same trimmed
DEF byte for byte). On t3 the trim's last reading is 171 ps derated (163 ps), 2 ps above the check's 161 ps, as
expected from the planner taking each leaf's latest sink. The rounds placed 420 pads; setup at the slow corner is
+0.274 ns in func mode (the trim's extraction) and hold +0.117 ns at the fast corner.

======================================  =======  ========  ========  =====  =======  =======
Trim                                    Reading  Related   SRAM      Pads   Setup    Hold
                                        slow     slow/fst  slow/fst         func     fast
======================================  =======  ========  ========  =====  =======  =======
t3 as t2, pads under new names          171      161/122   100/54    420    +0.274   +0.117
======================================  =======  ========  ========  =====  =======  =======

The margins of release 1.2.1 are the check's. t3 was taken to the final layout and its parasitics for the check
only; it had no sign-off run.

What was not done
-----------------

The scheduler's 404 registers stay on the free-running clock (late enable), and the Kalman lane was not gated more
finely than by stage. The lanes' operands were not isolated. Whole units were not gated between frames. The mutant
draw's survivors in the new logic are the linearity read margin (bit 2 of the 320 margin, which only widens it, so
the function is unchanged), besides three older ones that the release record lists; the configuration gates of
segment entries 3 and 7 are now caught by the bench run ``segments``.
