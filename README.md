# Rubellite-TPE

Rubellite-TPE is the Kalman track position estimator of a linear-motor transport controller. Every 20 us frame it
takes one packet of 512 Hall-sensor sine and cosine pairs on a 64-bit AXI4-Stream, turns each pair into a position
with a CORDIC and a per-sensor linearity map, matches it to the mover above the sensor, and runs a two-state Kalman
predict and sequential update for up to 128 movers. The estimates leave on a second AXI4-Stream. It is one flat
block in IHP SG13G2 at 120 MHz with 14 SRAM macros, specified in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst).

![Routed layout without the supply straps: linearity maps, x and v state and Q0 in the west wall, noise maps, covariance state and Q1 in the east wall, lanes in the spine](doc/figures/layout.png)

The picture is the routed, filled layout that `make picture` draws from `build/flow/final/rubellite_tpe.def`, with the
supply nets hidden. Every figure below comes from one `make signoff` in a fresh clone of commit 8f35f77 with an empty
build folder, which built the layout, its metal-only ECO and the hand-off views, ran the whole sign-off of the block
and of the ECO with their record checks, the views checks and the project's checks
([runs/release.rst](runs/release.rst)); the power in other windows comes from `make power-windows` on the same layout.

## Status

Release 1.3 mends frame control and is laid out anew with release 1.2.1's flow, in the same outline and pins:

- **SIGNOFF PASS** on the routed, filled layout (32 checks passed) and on its metal-only ECO (33 passed), each also
  with the release bars (`--release`) in a run of its own, and every project check passes; `signoff/pending` is
  empty;
- the walk and the dropping of beats now time out only after 512 cycles with no sample beat in the stream (on offer
  at `s_axis`, in the input buffer or waiting in the router), on a counter that neither a strobe nor a frame's end
  restarts, and the wait for a pending frame's first sample has a counter of its own; a `frame_strobe` that is high
  when reset ends makes no strobe ([doc/interface.rst](doc/interface.rst), Frame sequence);
- six new bench cases hold these, each failing on release 1.2.1's RTL, and play in three of the twelve runs after
  their first case; every earlier case keeps its expected beats;
- peak power is 110.70 mW, the clock network 12.53 mW, the frame average 25.19 mW and the idle power 9.51 mW, and
  the related skew is 160 ps at the slow corner against our 200 ps bound.

After release 1.3 the bench gained one case, `unit_s`, played after `clamps` in the same run: updates whose sum
`S = P11 + R` is 1, so that the Kalman lane's normalizing shift reaches `COV_WIDTH` (see
[tests/cases/README.rst](tests/cases/README.rst)). It fails on a lane whose shift counter is one bit narrower, which
every other case passes. The RTL and the layout are release 1.3's: one `make signoff` of commit 8db241d with an empty
build folder (56 minutes) gave SIGNOFF PASS on the block (32 passed) and on the ECO (33 passed), with the new case in
the bench and in the gate-level runs, the same figures as below and every project check passing.

Release 1.2 had cut the power at the workload peak by 26.6% against release 1.1 ([runs/power.rst](runs/power.rst)),
and release 1.2.1 fixed the clock trim's pad loads and the fill's widths ([runs/release.rst](runs/release.rst)).

| Release | Commit | Built by |
|---|---|---|
| 1.0 | 219f65a | `git checkout 219f65a && make signoff` |
| 1.0.1 | 548857b (its documents at 6fe79c3) | `git checkout 548857b && make signoff` |
| 1.1 | 5f17be7 (its documents at ae37e0a) | `git checkout 5f17be7 && make signoff` |
| 1.2 | fb64cf9 (its documents after it) | `git checkout fb64cf9 && make signoff` |
| 1.2.1 | c1ee579 (its documents after it) | `git checkout c1ee579 && make signoff` |
| 1.3 | 8f35f77 (its documents after it) | `git checkout 8f35f77 && make signoff` |

| Target | Specification | Measured | State |
|---|---|---|---|
| Die area | at most 3,350,000 um2 (56% starting utilization, 3:2) | 2239.20 x 1493.10 um, 3,343,350 um2, fixed at RTL freeze | met |
| Utilization | 56% at the start | 56% with the frozen RTL; release 1.3's RTL fills 53.48% of the same core (`make check-utilization`: frozen outline, at most 56.2%) | met |
| Frame latency, full frame of 128 movers | every estimate within 900 cycles of the first sample | 712 cycles (bench `workload`), as since release 1.1 | met |
| Power at the workload peak | at most 130 mW (15% below release 1.1), clock network at most 16.09 mW | 110.70 mW, clock network 12.53 mW (sign-off's `power_mw` and `clock_power_mw`); frame average 25.19 mW, idle 9.51 mW | met |
| Setup, both modes, slow corner | closed, at least +0.1 ns | func +0.352 ns (a noise map macro's output into its read register), shift +0.250 ns (`rst_n` into a state memory's write register), TNS 0 | met |
| Hold, both modes, fast and slow corners | closed, at least +60 ps at the fast corner | +0.116 ns (fast, between two atan lane stages), +0.272 ns (slow) | met |
| Static IR drop at peak power | 1.6% per rail (2% at 1.25 times peak) | VDD 0.61%, VSS 0.56% at 110.7 mW (`make check-rails`: every rail stacked) | met |
| Antenna, DRC with density after fill, LVS | clean | 0 antenna, 0 DRC markers (590 rules and density), LVS pass on 98,514 instances; the kit's extra rules, run once on their own (`make drc-extra`), find no marker | met |
| Decap share of free row space after routing | at least 60% | 89.2% (`make check-decap`) | met |
| Spare-cell groups | about 1% of instances, every cell within 100 um | 719 spares in 120 groups, 1.42%, worst 90.0 um (`make check-spares`) | met |
| Clock skew and insertion delay | SRAM clocks balanced against their registers | insertion 1.72 to 1.98 ns (slow), 0.74 to 0.90 ns (fast); related skew 160 ps (slow) and 89 ps (fast) against our 200 ps bound; SRAM clocks +107 ps (slow) and -64 ps (fast) from their registers, against 150 ps (`make check-clock-skew` on sign-off's parasitics) | met, 40 ps inside the related bound |
| Supply rails | every Metal1 rail joined to each TopMetal1 strap over it | 394 rails, 0 without a stack | met |
| SRAM clocks | on the free-running clock | 20 of 20 pins (`make check-macro-clocks`) | met |
| Scan shift, four-state reset | every chain shifts, no control output unknown after reset | 8 chains of 973 or 974 flip-flops shift 3,027 or 3,028 bits unchanged; reset check passes on RTL, routed and ECO netlists | met |
| Metal-only ECO | estimate-valid gated with the frame fault flag, base layers unchanged | three spare cells rewired on Metal1 to Metal5 in front of the port's buffers; 0 of 16 base layers differ (`make check-xor`); no cell added, moved or resized; SIGNOFF PASS (`signoff/rubellite_tpe_eco.toml`, [runs/eco.rst](runs/eco.rst)) | met |
| Hand-off views | read by a top level | LEF abstract and slow and fast models in `views/`; a stand-in top reads every timed port within -25 to +10 ps of the block timed flat (measured -5 to +5 ps); the check fails on release 1.0's models and on a model written with both corners loaded (`make check-views`) | met |
| Global route | no overflow | 622 tracks over the router's reserves before detailed routing, 6 gcell edges short of their physical tracks, all in the east and west port pockets (release 1.2.1: 196 tracks, none short); detailed routing clean | open |
| Cell count | about 33,000 standard cells | 35,776 after synthesis at `COV_WIDTH` 16 (35,011 logic cells; the first frozen RTL had 40,049) | 8% over the estimate, [runs/cov_width.rst](runs/cov_width.rst) |
| Update loop | at most 16 cycles | 14 cycles (RTL assertion) | met |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | met |

## RTL freeze

The RTL was frozen at commit 60582ab with the outline: die 2239.20 x 1493.10 um (3.343 mm2), core 2229.60 x
1485.54 um, at the specification's 56%. Release 1.2 changes it for power, each change answering a row of the power
record, and freezes it again at a1421c0; the outline, pins, grid, walls and channels stay, and the function is
unchanged beat for beat on the locked bench and cases. Release 1.3 changes frame control's timeouts and the strobe
registers' reset and freezes it again at 66cfdca, with the same outline and pins. A change that the metal-only ECO
makes stays a patch in `eco/`. The ECO's patch and script serve release 1.3's layout as they are, the script now also
following a delay cell in front of the port ([runs/eco.rst](runs/eco.rst)), so no ECO script or patch is left that
only an older layout needs.

## Closed and open

Closed: the specification with every review finding folded in ([doc/design_review.rst](doc/design_review.rst)); a
bit-accurate model with its case generator; the RTL at `COV_WIDTH` 16, whose twelve bench runs match the model beat
for beat on RTL and on the synthesized and final netlists; constraints for both modes; the walled floorplan, scan
stitching into eight chains, spare groups, the clock tree with its trim on sign-off's parasitics, repair in both
modes at both corners, routing, decap, fill and the GDS, built by `make` from the checkout; the metal-only ECO
([eco/README.rst](eco/README.rst)); the hand-off views ([doc/integration.rst](doc/integration.rst)); the planted
faults (`tests/faults/`), each caught by the bench. Release 1.1 closed the clock skew against our bounds; release
1.2 the power at the workload peak and the clock network's share ([runs/power.rst](runs/power.rst)); release 1.2.1
the trim's margin on the related bound and the kit's extra fill rules; release 1.3 the frame timeouts and the strobe
across reset.

Open: global-route overflow against the router's reserves (622 tracks, and 6 gcell edges short of their physical
tracks in the port pockets, where release 1.2.1 had 196 tracks and none short; detailed routing is clean); the
router's timer keeps a trim pad's estimated load by its net's name, so the trim times its pads on an estimate and
not on their wire (on release 1.3 it read the worst related pair at 168 ps, the project's check at 160 ps), and
`TRIM_PAD_NAMES=fresh`, which cures it, waits for a release signed off with it; the scheduler's registers stay on the free-running clock, since their enable arrives late; the Kalman
lane is gated only by stage; three mutants survive the draw (the linearity read margin, whose mutant only widens it
and leaves the function as it is, the noise unit's `walk_end` without reset and a queue's read capture held high),
and the bench holds twelve runs, the most that sign-off's bench takes; sign-off's power counts a macro enabled in a
share d of the cycles at d squared of its access energy (the power record gives both figures).

## Running it

The test command is `make ci` (what `.ci/run` calls). It runs:

- `make model-tests`: the reference model's tests (`tests/test_model.py`, needs pytest);
- `make bench`: `signoff run` for lock, design, bench, coverage and mutants;
- `make all`: synthesis, floorplan, placement with scan, the early sign-off run on the placed DEF in both modes, the
  floorplan and scan target check, and equivalence of the placed netlist with the RTL;
- `make check-macro-inputs`, `make reset-check`, `make scan-shift`: the macro-input structure check, the four-state
  reset check on RTL and placed netlist, and the scan shift simulation.

`make signoff` builds the filled GDS (clock tree, routing, decap, fill), the metal-only ECO (`make eco`) and the
hand-off views (`make views`, [doc/integration.rst](doc/integration.rst)), runs the whole `signoff run` on the block
and on the ECO, reads the views as a top level would (`make check-views`) and checks that this fails on two faulty
sets of models (`make check-views-faults`), then runs the project's checks (`make
project-checks`: utilization, clock skew, decap, spares, supply rails, SRAM clocks, the four-state reset check and
the scan shift on the routed netlist, base-layer XOR; `make eco-checks`: the reset check and scan shift on the ECO's
netlist). `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves the figures,
and `SIGNOFF_ARGS=--release` applies the release bars; the command takes the two only in separate runs. It runs outside CI and took 52 minutes from an empty build folder for release 1.3. `make power-monitor`,
`make power-windows` and `make power-breakdown` give the power record's figures, and `make drc-extra` runs the kit's
extra DRC rules. `make update-views`
copies the abstract and timing models into `views/`, and `make picture` draws the layout picture.

`build/` holds every result; make it a link to a folder outside the checkout if you like. Each flow stage runs again
only when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst): the synthesis, place-and-route, simulation and equivalence tools, OpenROAD,
KLayout (GDS merge, fill and the base-layer XOR), Verilator and Python 3 with pytest. Everything that names the
synthesis, place-and-route, simulation or equivalence tool, or holds their commands, options or messages, lives in
`tools/`: the make include, the synthesis script, the layout stage drivers, the simulator drivers, the equivalence job
and their notes. OpenROAD, KLayout and `signoff` commands stand in the `Makefile`, `flow/` and `scripts/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model and case generator |
| `tests/` | model tests, generated cases, planted faults, reset and scan checks, cases for the layout checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts (setup, floorplan and frozen pins, power grid, scan, placement, channel feeds, spares, clock tree and trim, routing, GDS, ECO, views) |
| `views/` | the abstract and timing models as handed off, generated by `make update-views` |
| `eco/` | the metal-only ECO's patch to RTL, model and bench |
| `tools/` | tool-specific scripts and notes |
| `scripts/` | the project's own checks and CI driver |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
