Release 1.3 run
===============

Release 1.3 mends frame control and is laid out anew with release 1.2.1's flow. It was built by one ``make
signoff`` in a fresh clone of commit ``8f35f77`` with an empty build folder, on eight threads, with ``HOME`` set, in
52 minutes. Commits after it change only documents and run records.

Both configurations passed, each with its record check holding the figures to ``runs/signoff.csv``::

    SIGNOFF PASS rubellite_tpe: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS rubellite_tpe_eco: 33 passed; not applicable: levels

==================================  ==========================  ==========================
Figure                              Release 1.2.1               Release 1.3
==================================  ==========================  ==========================
Setup, func, slow                   +0.277 ns                   +0.352 ns
Setup, shift, slow                  +0.413 ns                   +0.250 ns
Hold, fast                          +0.117 ns                   +0.116 ns
Hold, slow                          +0.294 ns                   +0.272 ns
Drop VDD / VSS                      0.64% / 0.59%               0.61% / 0.56%
Power at the workload peak          112.20 mW                   110.70 mW
Clock network's power (same)        13.62 mW                    12.53 mW
Frame average / idle                25.83 / 9.89 mW             25.19 / 9.51 mW
Related skew, slow / fast           165 / 122 ps                160 / 89 ps
SRAM skew, slow / fast              +100 / +54 ps               +107 / -64 ps
Synthesized cells                   35,621                      35,776
Mutants caught                      28 of 30, 18 of 20          28 of 30, 19 of 20
Global route over the reserves      196 tracks, 0 edges short   622 tracks, 6 edges short
DRC, LVS, antenna, router           clean                       clean
==================================  ==========================  ==========================

The ECO's figures equal the block's but for its nine rerouted nets. The shift-mode worst path runs from ``rst_n``
into ``u_state_2.write_q``; func mode's from ``u_noise_2``'s macro output into its read register. The project's
checks all passed::

    check_clock_skew: pass, slow insertion 1.72 to 1.98 ns (mean 1.85), skew 255 ps, related 160 ps, macro +107 ps;
    fast insertion 0.74 to 0.90 ns (mean 0.80), skew 155 ps, related 89 ps, macro -64 ps

and so did utilization (53.48% of the frozen core), decap (89.2%), spares (719 in 120 groups, 1.42%, worst 90.0 um),
supply rails (0 of 394 without a stack), SRAM clocks (20 of 20), the four-state reset check and the scan shift on
the routed and the ECO's netlists, and the base-layer XOR (0 of 16 layers). The views check passed with every timed
port within -5 to +5 ps of the block timed flat (window -25 to +10 ps), and failed, as it must, on release 1.0's
models (1,210 figures outside) and on a fast model written with both corners loaded (2). LVS compared 98,514
instances. The clean run's final and ECO DEF files and its abstract are byte-identical to the work build's.

Release bars. ``signoff run --release`` in runs of their own on the clean run's build folder, after that run: the
block passed (SIGNOFF PASS, 32 passed) and the ECO passed (SIGNOFF PASS, 33 passed).

Extra DRC rules. ``make drc-extra`` on the work build's final GDS, whose layout is the clean run's, passed: 862 rules
and density, no marker (32 minutes on three threads).

Cause and fix. Frame control timed the walk, the dropping of beats and the wait for a pending frame's first sample
with one counter of cycles without a sample beat at the head of the input. A strobe taken outside a frame and a
frame's end restarted it, so the dropping of beats went on past its 512 cycles and swallowed the next packet. It
also ran while the block held a configuration beat at the head: a register write waiting for the frame's end with
sample beats behind it, or a map write held by the router while the first beat's sensors waited for their
predictions, so a walk timed out or a dropping ended in the middle of the stream. And the strobe registers reset low,
so a ``frame_strobe`` pin high across reset made a strobe at the first edge. The walk and the dropping now run on a
gap counter of cycles with no sample beat on offer, in the input buffer or waiting in the router (``66cfdca``), the
start wait on its own counter, and the strobe registers reset high (``3b99c33``). A first version counted only the
input side, and the bench case ``router_wait`` showed that a map write held by the router still let the walk time
out; the router's term followed. The planted fault ``no_walk_timeout`` was rebased onto the gap counter.

New bench cases, played after the first case of three runs (``+then``), each failing on the RTL of release 1.2.1
and passing on release 1.3's:

===================  ==================================================  ===============================================
Case (run)           What it holds                                       Release 1.2.1's RTL
===================  ==================================================  ===============================================
``drop_strobe``      A strobe during a dropping outside a frame; the     ``ERROR cycle 6463: beat 0 mismatch``
(overrun)            next packet starts the frame
``drop_frame_end``   A frame's end during a long packet's dropped rest   ``ERROR cycle 7568: beat 9 mismatch`` (short
(overrun)                                                                and timeout bits, 255 dropped beats)
``register_wait``    A register write with 40 sample beats behind it     ``ERROR cycle 6448: beat 9 mismatch``
(state_load)         during a long hold on the status beat
``map_wait``         A map write between a walk's first sample beats     ``ERROR cycle 7296: beat 129 mismatch``
(state_load)         with the next beat on offer
``strobe_reset``     ``frame_strobe`` high across reset                  ``ERROR cycle 757: beat 0 mismatch``
(mixed)
``router_wait``      A map write behind a frame's first beat while its   ``ERROR cycle 7188: beat 129 mismatch``, also
(mixed)              sensors wait 540 cycles for predictions             on ``3b99c33``
===================  ==================================================  ===============================================

``drop_frame_end``, ``map_wait`` and ``router_wait`` were run alone on the old RTL, since a run stops at its first
failing case. Every earlier case file is unchanged and passes, and the three runs that play the new cases are now
named ``test=overrun,then=drop_strobe,drop_frame_end``, ``test=state_load,then=register_wait,map_wait`` and
``test=mixed,then=strobe_reset,router_wait``. The frame control's strobe-edge mutant (its previous value held
high), which survived in release 1.2.1, is now caught; three survive (the linearity read margin's bit 2, the noise
unit's ``walk_end`` without reset and ``u_queue_0``'s read capture held high).

Layout. Synthesis gave 155 cells more. The new tree came out at 183 ps related and 139 ps SRAM at the slow corner
before the trim, which placed 48 pads (414 in release 1.2.1). The hold repair put a delay cell in front of
``m_axis_tdata[0]``, which the ECO script did not expect and now follows (ECO record). The global route ended 622
tracks over the router's reserves, with 6 gcell edges short of their physical tracks, all in the port pockets at
the east and west edges (release 1.2.1: 196 tracks, none short); detailed routing finished with no violation. This
was not worked on, since the release changes only what frame control needs.

Not run: ``TRIM_PAD_NAMES=fresh`` (the release keeps the old pad names).

Release 1.2.1 run
=================

Release 1.2.1 keeps release 1.2's RTL and changes the layout in two places: the clock trim no longer zeroes its pads'
loads after routing, and the density fill draws no shape under the kit's filler width. It adds a twelfth bench run
(``segments``). It was built by one ``make signoff`` in a fresh clone of commit ``c1ee579`` with an empty build
folder, on eight threads, with ``HOME`` set, in 55 minutes: the layout, its ECO and the views in 20, the block's
whole sign-off in 14, the ECO's in 15, and the views checks and the project's checks in 7. Commits after it change
only documents and run records.

Both configurations passed, each with its record check holding the figures to ``runs/signoff.csv``::

    SIGNOFF PASS rubellite_tpe: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS rubellite_tpe_eco: 33 passed; not applicable: levels

==================================  ==========================  ==========================
Figure                              Block                       ECO
==================================  ==========================  ==========================
Setup, func, slow                   +0.277 ns                   +0.277 ns
Setup, shift, slow                  +0.413 ns                   +0.413 ns
Hold, fast                          +0.117 ns                   +0.117 ns
Hold, slow                          +0.294 ns                   +0.294 ns
Drop VDD / VSS                      0.64% / 0.59%               0.64% / 0.59%
Power at the workload peak          112.20 mW                   112.20 mW
Clock network's power (same)        13.62 mW                    13.62 mW
DRC, LVS, antenna, router           clean                       clean
==================================  ==========================  ==========================

The project's checks all passed, the clock skew among them::

    check_clock_skew: pass, slow insertion 2.01 to 2.39 ns (mean 2.15), skew 379 ps, related 165 ps, macro +100 ps;
    fast insertion 0.85 to 1.08 ns (mean 0.94), skew 227 ps, related 122 ps, macro +54 ps

and so did utilization (53.38% of the frozen core; at most 56.2%), decap (88.4%), spares (719 in 120 groups, 1.36%,
worst 88.9 um), supply rails (0 of 394 without a stack), SRAM clocks (20 of 20), the four-state reset check and the
scan shift on the routed and the ECO's netlists, and the base-layer XOR (0 of 16 layers). The views check passed:
every timed port in both modes at both corners lies within -10 to +5 ps of the block timed flat on the same
parasitics (1,248 figures, window -25 to +10 ps), and the abstract's 162 pins equal the layout's; it failed, as it
must, on release 1.0's models (1,234 figures outside the window) and on a fast model written with both corners loaded
(2). The clean run's final and ECO DEF files and its abstract are
byte-identical to the work build's.

Release bars. ``signoff run --release`` in runs of their own on the work build of the same flow, whose final DEF is
byte-identical to the clean run's: the block passed (SIGNOFF PASS, 32 passed) and the ECO passed (SIGNOFF PASS, 33 passed).

Extra DRC rules. ``make drc-extra`` (the kit's extra rules, ``signoff/rubellite_tpe_drc.toml``, a run of its own, 32
minutes on three threads) on the work build's final GDS passed: 862 rules and density, no marker. Release 1.2's fill
had drawn strips 0.4 and 0.6 um wide and, where a layer stayed near its minimum, free-space pieces down to 0.4 um,
which the kit's filler rules (1.0 um width, 0.42 um space) marked on Metal2 to Metal5. ``flow/gds.py`` now keeps the
boxes (4, 2 and 1 um) and, where they leave a layer within 1% of its minimum (Metal2 and Metal3 here), fills that
layer from its free space instead: cut every 4.5 um, opened by 1.0 um, pieces of at least 1 um2, and any piece
that keeps a neck under 1.0 um or a notch under 0.42 um dropped. Metal2 now reads 39.6% against 37.0% before, Metal3
40.2%, Metal4 43.3% and Metal5 41.9%, all inside the bounds of 35 to 60%. Before the flow took it, the same fill on
release 1.2's final DEF passed the extra rules in a scratch run (862 rules, no marker).

Trim. Release 1.2's trim read its worst related pair 16 ps shorter than the project's clock check, because it timed
every pad's net without wire after setting the pads' estimated loads to zero (the timer gives a net's load precedence
over its parasitics). Kept pads are now created anew before each round's routing, and the later rounds aim at
120 ps. The trim placed 414 pads (402 in release 1.2) and the related skew at the slow corner fell from 193 to
165 ps, 35 ps inside our bound. The router's timer keeps a load by the net's name, so the pads laid anew under
their old names are still timed in the trim's session with the 5 um estimate for their wire, and the trim reads the
worst pair 5 ps below the check; ``TRIM_PAD_NAMES=fresh`` (off by default) cures that on a trial. The power record
gives the trials (Trim margin).

Bench. The new run ``segments`` configures all eight track segments with their own first sensors and positions,
writes further configuration after them, and tracks two movers over each segment for four frames (5,177 input beats,
68 expected, 9,745 cycles). It catches the two mutants that had survived in the configuration gates (segment
entry 7's load held high, segment 3's gate held open), so the mutants stand at 28 of 30 and 18 of 20, on the same
draw. It fails, as it must, on the RTL with either of those two faults put in by hand. The bench now holds twelve
runs, the most that sign-off's bench takes. Four mutants survive: the linearity read margin's bit 2 (320 becomes
324, which only widens the reads and leaves the function as it is), the noise unit's ``walk_end`` without a reset,
the read capture of ``u_queue_0`` held high and the frame control's strobe edge with its previous value held high
(control draw).

Against release 1.2, peak power rose from 112.16 to 112.20 mW and the clock network's from 13.58 to 13.62 mW with
the twelve pads; the frame average is 25.83 mW and the idle power 9.89 mW (``make power-windows``). Setup fell from
+0.284 to +0.277 ns in func mode; shift-mode setup, hold and the drop are unchanged.

Release 1.2 run
===============

Release 1.2 was built by one ``make signoff`` in a fresh clone of commit ``fb64cf9`` with an empty build folder, on
eight threads, in 67 minutes: the layout, its ECO and the views in 27 (while the ECO's release run below shared the
machine), the block's whole sign-off in 17, the ECO's in 15, and the views checks and the project's checks in 8. Commits after it change only documents and run records. A first such run, started
with ``HOME`` unset, ended with the block's LVS check in error: Magic, which the check runs, crashed on start
(signal 11), and does so without ``HOME`` on this machine (a one-line script reproduces it). Every other check of that
run passed with the same figures; it was stopped, and the run below was started anew in a fresh clone with ``HOME``
set.

Both configurations passed, each with its record check holding the figures to ``runs/signoff.csv``::

    SIGNOFF PASS rubellite_tpe: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS rubellite_tpe_eco: 33 passed; not applicable: levels

==================================  ==========================  ==========================
Figure                              Block                       ECO
==================================  ==========================  ==========================
Setup, func, slow                   +0.284 ns                   +0.284 ns
Setup, shift, slow                  +0.413 ns                   +0.413 ns
Hold, fast                          +0.117 ns                   +0.117 ns
Hold, slow                          +0.294 ns                   +0.294 ns
Drop VDD / VSS                      0.64% / 0.59%               0.64% / 0.59%
Power at the workload peak          112.16 mW                   112.16 mW
Clock network's power (same)        13.58 mW                    13.58 mW
DRC, LVS, antenna, router           clean                       clean
==================================  ==========================  ==========================

The project's checks all passed, the clock skew among them::

    check_clock_skew: pass, slow insertion 2.01 to 2.39 ns (mean 2.15), skew 379 ps, related 193 ps, macro +99 ps;
    fast insertion 0.85 to 1.08 ns (mean 0.94), skew 227 ps, related 122 ps, macro +54 ps

and so did utilization (53.38% of the frozen core; at most 56.2%), decap (88.4%), spares (719 in 120 groups, 1.36%,
worst 88.9 um), supply rails (0 of 394 without a stack), SRAM clocks (20 of 20), the four-state reset check and the
scan shift on the routed and the ECO's netlists, and the base-layer XOR (0 of 16 layers). The views check passed:
every timed port in both modes at both corners lies within -10 to +5 ps of the block timed flat on the same
parasitics (1,248 figures, window -25 to +10 ps), and the abstract's 162 pins equal the layout's; it failed, as it
must, on release 1.0's models (1,233 figures outside the window) and on a fast model written with both corners loaded
(2). The clean run's final and ECO DEF files and its abstract are byte-identical to the work build's.

Release bars. ``signoff run --release`` in runs of their own on the work build of the same commit's flow, whose final
DEF is byte-identical to the clean run's: the block passed (SIGNOFF PASS, 32 passed, record 18 of 18) and the ECO
passed (SIGNOFF PASS, 33 passed).

Extra DRC rules. ``make drc-extra`` (the kit's extra rules, ``signoff/rubellite_tpe_drc.toml``, a run of its own)
on the same final GDS found markers of six fill rules and none of any other rule::

    M2Fil.a1  196,636  Min. Metal2 filler width = 1.00
    M2Fil.b     3,682  Min. Metal2 filler space = 0.42
    M3Fil.a1  104,540  Min. Metal3 filler width = 1.00
    M3Fil.b     1,058  Min. Metal3 filler space = 0.42
    M4Fil.a1   26,914  Min. Metal4 filler width = 1.00
    M5Fil.a1   88,357  Min. Metal5 filler width = 1.00

Their cause is our density fill (``flow/gds.py``): to lift Metal2 to Metal5 into the density bounds it draws strips
0.4 and 0.6 um wide and, where a layer stays near its minimum, the free space itself cut into pieces down to 0.4 um
wide and 0.2 um2, some of them closer than 0.42 um. The kit's filler rules ask for 1.0 um and 0.42 um. The same fill
has stood since release 1.0, so earlier releases carry the same kinds of markers. They are listed here and not fixed:
a fill of wider shapes has to be shown to keep every layer inside the density bounds (Metal2 is at 37.0% against
35%), which needs a new GDS and a new sign-off of every configuration. A first try on release 1.2's final DEF, with the
strips 1.0 um wide and the pieces at least 1.0 um wide and 1 um2 (a scratch copy of ``flow/gds.py``, not committed),
left Metal2 at 34.3%, under the 35% bound, so the fill needs another way to reach density with wider shapes.

Against release 1.1, peak power fell from 152.89 to 112.16 mW (26.6%) and the clock network's from 19.28 to 13.58
mW; the frame average from 45.38 to 25.81 mW and the idle power from 29.11 to 9.87 mW (``make power-windows``). Setup
fell from +0.472 to +0.284 ns in func mode and rose from +0.372 to +0.413 ns in shift mode, hold at the fast corner
rose from +0.112 to +0.117 ns, and the drop fell from 0.89% to 0.64% with the power. The related skew rose from
172 to 193 ps at the slow corner, 7 ps inside our bound, where release 1.1 kept 28 ps; the power record says why.

Release 1.1 run
===============

Release 1.1 was built by one ``make signoff`` in a fresh clone of commit ``5f17be7`` with an empty build folder, on
eight threads. The run took 66 minutes, of which 7 were spent held at the start of its first whole sign-off run until
the ECO's release run (below) had ended, so that one whole sign-off ran at a time: the layout, its ECO and the views
in 24 minutes, the block's whole sign-off in 14, the ECO's in 14, and the views checks and the project's checks in 7.
Commits after it up to the tag change only documents and run records. The run built the layout with the clock trim
on sign-off's parasitics, its metal-only ECO and the hand-off views, ran the whole sign-off of the block and of the
ECO, the views check and its two faulty sets, and the project's checks.

Both configurations passed, each with its record check holding the figures to ``runs/signoff.csv``::

    SIGNOFF PASS rubellite_tpe: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS rubellite_tpe_eco: 33 passed; not applicable: levels

==================================  ==========================  ==========================
Figure                              Block                       ECO
==================================  ==========================  ==========================
Setup, func, slow                   +0.472 ns                   +0.472 ns
Setup, shift, slow                  +0.372 ns                   +0.373 ns
Hold, fast                          +0.112 ns                   +0.112 ns
Hold, slow                          +0.240 ns                   +0.240 ns
Drop VDD / VSS                      0.89% / 0.77%               0.89% / 0.77%
Power at the workload peak          152.89 mW                   152.89 mW
Clock network's power (same)        19.28 mW                    19.28 mW
DRC, LVS, antenna, router           clean                       clean
==================================  ==========================  ==========================

The project's checks all passed, the clock skew among them::

    check_clock_skew: pass, slow insertion 1.59 to 1.98 ns (mean 1.76), skew 386 ps, related 172 ps, macro +131 ps;
    fast insertion 0.64 to 0.87 ns (mean 0.72), skew 222 ps, related 126 ps, macro +94 ps

and so did utilization (55.95%), decap (87.7%), spares (725 in 121 groups, 1.34%, worst 87.6 um), supply rails (0 of
394 without a stack), SRAM clocks (20 of 20), the four-state reset check and the scan shift on the routed and the
ECO's netlists, and the base-layer XOR (0 of 16 layers). The views check passed: all 156 timed ports in both modes at
both corners lie within -8 to +5 ps of the block timed flat on the same parasitics (1,248 figures, window -25 to +10
ps), and the abstract's 162 pins equal the layout's; it failed, as it must, on release 1.0's models (1,178 figures
outside the window) and on a fast model written with both corners loaded (2).

Against release 1.0.1 the tree's trim added 433 pad cells and the route stage's corner estimates changed the repair:
setup rose from +0.016 to +0.372 ns in shift mode and from +0.303 to +0.472 ns in func mode, hold at the fast corner
from +0.060 to +0.112 ns, the power at the workload peak from 149.17 to 152.89 mW, of which the clock network's
(sign-off's power check, ``clock_power_mw``) from 16.09 mW (10.8%, release 1.0.1's layout, ``signoff run --only
power`` at 41765c6) to 19.28 mW (12.6%). The drop rose from 0.79% to 0.89% on VDD. The overflow against the router's
reserves at the route stage is 1,454 tracks against 1,547, none over the physical tracks, and detailed routing ends
clean.

The release bars ran in runs of their own on the same layout and views, from the work tree whose layout the clean run
repeats byte for byte (the final and the ECO's DEF files and the views are identical): ``signoff run --release`` on the block at
``5f17be7`` (SIGNOFF PASS, 32 passed) and on the ECO at ``5f17be7`` (SIGNOFF PASS, 33 passed). The ECO's release run was stopped for
about a minute by a mistaken pause of its process group, and passed all the same.

Release 1.0.1 run
=================

Release 1.0.1 was built by one ``make signoff`` in a fresh clone of commit ``548857b`` with an empty build folder, on
eight threads, in 108 minutes. Commits after it up to the tag change only documents and run records. The run built
the layout, its metal-only ECO and the hand-off views with the per-corner parasitics and models, ran the whole
sign-off of the block and of the ECO, the views check and its two faulty sets, and the project's checks.

Both configurations passed, each with its record check holding the figures to ``runs/signoff.csv``::

    SIGNOFF PASS rubellite_tpe: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS rubellite_tpe_eco: 33 passed; not applicable: levels

The timing, drop, power and physical figures are those of release 1.0 in the table below, since the layout is the
same. What the run added:

- Each corner's SPEF of the views (slow, fast, typical) equals the parasitics that the ECO's sign-off extracted, net
  by net (largest difference 9e-6 in the file's units).
- The views check passed: all 156 timed ports, in both modes at both corners, lie within -9 to +4 ps of the block
  timed flat on the same parasitics (1,248 figures, window -25 to +10 ps), and the abstract's 162 pins equal the
  layout's. The table is in the Rubellite-TPE integration notes (Reading the views at the top).
- The views check failed, as it must, on the two faulty sets: on release 1.0's models (one RC corner of the layout
  flow's own extraction) with 1,036 figures outside the window, and on a fast model written in a session with both
  corners loaded with 2 figures outside it (the minimum period, taken from the slow corner).
- Utilization 55.95%, decap 87.3%, spares 719 in 120 groups (worst 88.4 um), supply rails 0 of 394 without a stack,
  SRAM clocks 20 of 20, the four-state reset check and the scan shift on the routed and the ECO's netlists, and the
  base-layer XOR (0 of 16 layers) passed. The clock skew check failed as listed in ``signoff/pending``, with the
  figures of release 1.0, so ``make signoff`` ended with that one failed check.

The release bars ran in runs of their own on the same layout and views: ``signoff run --release`` on the block
(SIGNOFF PASS, 32 passed) and on the ECO (SIGNOFF PASS, 33 passed), the block from a work tree at ``624ae08`` whose
views equal those of ``548857b`` and the ECO at ``548857b``.

The layout is that of release 1.0. Built again from clean folders, ``v1.0`` (``219f65a``) and ``548857b`` give the
same routed DEF files, byte for byte (SHA-256 ``b3ed40d2...`` for the block, ``7503e0c5...`` for the ECO), and an
XOR of every layer of the two GDS files (``scripts/xor_base_layers.py --editable ''``) finds none of the 42 layers
different, for the block and for the ECO. The GDS files differ only in the dates that the writer stamps into them.

Release 1.0 run
===============

Release 1.0 was built by one ``make signoff`` in a fresh clone of commit ``219f65a`` with an empty build folder. That
commit holds the flow, the ECO script and the views of ``42ec71c``, and only documents changed after it. The run took
98 minutes on eight threads: the layout, its metal-only ECO and the hand-off views in 26 minutes, the block's whole
sign-off in 32, the ECO's in 37 and the project's checks in 4.

Both configurations passed, each with its record check holding the figures to ``runs/signoff.csv``::

    SIGNOFF PASS rubellite_tpe: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS rubellite_tpe_eco: 33 passed; not applicable: levels

==================================  ==========================  ==========================
Figure                              Block                       ECO
==================================  ==========================  ==========================
Setup, func, slow                   +0.303 ns                   +0.301 ns
Setup, shift, slow                  +0.016 ns                   +0.016 ns
Hold, fast                          +0.060 ns                   +0.060 ns
Hold, slow                          +0.155 ns                   +0.155 ns
Drop VDD / VSS                      0.79% / 0.75%               0.79% / 0.75%
Power at the workload peak          149.17 mW                   149.17 mW
DRC, LVS, antenna, router           clean                       clean
==================================  ==========================  ==========================

The figures equal those of the block's clean run at ``3c5f850`` and the ECO's release run at ``42ec71c``, as the
flow repeats exactly. The views check passed (every port within 0.697 ns slow and 0.298 ns fast of the ECO's
sign-off, 162 pins equal), and so did the checks of utilization (55.95%), decap (87.3%), spares (719 in 120 groups,
worst 88.4 um), supply rails (0 of 394 without a stack), SRAM clocks (20 of 20), the four-state reset check and the
scan shift on the routed and the ECO's netlists, and the base-layer XOR (0 of 16 layers). The clock skew check
failed as listed in ``signoff/pending``::

    check_clock_skew: FAIL, slow insertion 1.51 to 1.97 ns (mean 1.71), skew 462 ps, related 326 ps, macro +204 ps;
    fast insertion 0.64 to 0.92 ns (mean 0.73), skew 277 ps, related 167 ps, macro -97 ps

so ``make signoff`` ended with that one failed check. The run did not include ``--release``; the release bars were
applied in the earlier whole runs on the same layouts (block at ``642e77f``, ECO at ``42ec71c``, both passing).
