# Rubellite-TPE

Rubellite-TPE is the Kalman track position estimator of a linear-motor transport controller. Every 20 us frame it
takes one packet of 512 Hall-sensor sine and cosine pairs on a 64-bit AXI4-Stream, turns each pair into a position
with a CORDIC and a per-sensor linearity map, matches it to the mover above the sensor, and runs a two-state Kalman
predict and sequential update for up to 128 movers. The estimates leave on a second AXI4-Stream. It is one flat
block in IHP SG13G2 at 120 MHz with 14 SRAM macros, specified in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst).

![Routed layout without the supply straps: linearity maps, x and v state and Q0 in the west wall, noise maps, covariance state and Q1 in the east wall, lanes in the spine](doc/figures/layout.png)

The picture is the routed, filled layout that `make picture` draws from `build/flow/final/rubellite_tpe.def`, with the
supply nets hidden. Every figure below comes from one `make signoff` in a fresh clone of commit c1ee579 with an empty
build folder, which built the layout, its metal-only ECO and the hand-off views, ran the whole sign-off of the block
and of the ECO with their record checks, the views checks and the project's checks
([runs/release.rst](runs/release.rst)); the power in other windows comes from `make power-windows` on the same layout.

## Status

Release 1.2.1 is release 1.2's RTL with two layout fixes. Release 1.2 cut the power at the workload peak by 26.6%,
with the function, timing bounds and outline of release 1.1 ([runs/power.rst](runs/power.rst)):

- **SIGNOFF PASS** on the routed, filled layout (32 checks passed) and on its metal-only ECO (33 passed), each also
  with the release bars (`--release`) in a run of its own, and every project check passes; `signoff/pending` is
  empty;
- the linearity maps are read only where the sample's bins lie, and every register bank that loads under a condition
  sits behind a clock gate on that condition (the scheduler's excepted), so peak power falls from 152.89 to
  112.20 mW, the clock network from 19.28 to 13.62 mW, the frame average from 45.38 to 25.83 mW and the idle power
  between frames from 29.11 to 9.89 mW;
- the clock trim no longer leaves a zero load on its pads' nets (in release 1.2 every pad net was timed without
  wire after routing; now a kept pad is laid anew), so the related skew at the slow corner is 165 ps against our
  200 ps bound, where release 1.2 had 193 ps ([runs/power.rst](runs/power.rst), Trim margin);
- the density fill draws no shape narrower than the kit's filler width of 1.0 um, and the kit's extra DRC rules,
  run on their own, find no marker ([runs/release.rst](runs/release.rst));
- a twelfth bench run (`segments`) loads and uses all eight track segments, and catches two mutants that survived
  in the configuration gates.

| Release | Commit | Built by |
|---|---|---|
| 1.0 | 219f65a | `git checkout 219f65a && make signoff` |
| 1.0.1 | 548857b (its documents at 6fe79c3) | `git checkout 548857b && make signoff` |
| 1.1 | 5f17be7 (its documents at ae37e0a) | `git checkout 5f17be7 && make signoff` |
| 1.2 | fb64cf9 (its documents after it) | `git checkout fb64cf9 && make signoff` |
| 1.2.1 | c1ee579 (its documents after it) | `git checkout c1ee579 && make signoff` |

| Target | Specification | Measured | State |
|---|---|---|---|
| Die area | at most 3,350,000 um2 (56% starting utilization, 3:2) | 2239.20 x 1493.10 um, 3,343,350 um2, fixed at RTL freeze | met |
| Utilization | 56% at the start | 56% with the frozen RTL; the gated RTL of release 1.2 fills 53.38% of the same core (`make check-utilization`: frozen outline, at most 56.2%) | met |
| Frame latency, full frame of 128 movers | every estimate within 900 cycles of the first sample | 712 cycles (bench `workload`), as in release 1.1 | met |
| Power at the workload peak | at most 130 mW (15% below release 1.1), clock network at most 16.09 mW | 112.20 mW, clock network 13.62 mW (sign-off's `power_mw` and `clock_power_mw`); frame average 25.83 mW, idle 9.89 mW | met |
| Setup, both modes, slow corner | closed, at least +0.1 ns | func +0.277 ns (atan stage 8 into the noise unit's stage 9), shift +0.413 ns (`rst_n` into the stream output), TNS 0 | met |
| Hold, both modes, fast and slow corners | closed, at least +60 ps at the fast corner | +0.117 ns (fast, between two atan lane stages), +0.294 ns (slow) | met |
| Static IR drop at peak power | 1.6% per rail (2% at 1.25 times peak) | VDD 0.64%, VSS 0.59% at 112.2 mW (`make check-rails`: every rail stacked) | met |
| Antenna, DRC with density after fill, LVS | clean | 0 antenna, 0 DRC markers (590 rules and density), LVS pass on 98,892 instances; the kit's extra rules, run once on their own (`make drc-extra`), find no marker | met |
| Decap share of free row space after routing | at least 60% | 88.4% (`make check-decap`) | met |
| Spare-cell groups | about 1% of instances, every cell within 100 um | 719 spares in 120 groups, 1.36%, worst 88.9 um (`make check-spares`) | met |
| Clock skew and insertion delay | SRAM clocks balanced against their registers | insertion 2.01 to 2.39 ns (slow), 0.85 to 1.08 ns (fast); related skew 165 ps (slow) and 122 ps (fast) against our 200 ps bound; SRAM clocks +100 ps (slow) and +54 ps (fast) from their registers, against 150 ps (`make check-clock-skew` on sign-off's parasitics) | met, 35 ps inside the related bound |
| Supply rails | every Metal1 rail joined to each TopMetal1 strap over it | 394 rails, 0 without a stack | met |
| SRAM clocks | on the free-running clock | 20 of 20 pins (`make check-macro-clocks`) | met |
| Scan shift, four-state reset | every chain shifts, no control output unknown after reset | 8 chains of 972 flip-flops shift 3,029 bits unchanged; reset check passes on RTL, routed and ECO netlists | met |
| Metal-only ECO | estimate-valid gated with the frame fault flag, base layers unchanged | three spare cells rewired on Metal1 to Metal5 in front of the port's buffers; 0 of 16 base layers differ (`make check-xor`); no cell added, moved or resized; SIGNOFF PASS (`signoff/rubellite_tpe_eco.toml`, [runs/eco.rst](runs/eco.rst)) | met |
| Hand-off views | read by a top level | LEF abstract and slow and fast models in `views/`; a stand-in top reads every timed port within -25 to +10 ps of the block timed flat; the check fails on release 1.0's models and on a model written with both corners loaded (`make check-views`) | met |
| Global route | no overflow | no gcell edge over the physical tracks; 196 tracks over the router's reserves before detailed routing (1,454 in release 1.1), detailed routing clean | open |
| Cell count | about 33,000 standard cells | 35,621 after synthesis at `COV_WIDTH` 16 (34,894 logic cells; the frozen RTL had 40,049) | 8% over the estimate, [runs/cov_width.rst](runs/cov_width.rst) |
| Update loop | at most 16 cycles | 14 cycles (RTL assertion) | met |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20 | met |

## RTL freeze

The RTL was frozen at commit 60582ab with the outline: die 2239.20 x 1493.10 um (3.343 mm2), core 2229.60 x
1485.54 um, at the specification's 56%. Release 1.2 changes it for power, each change answering a row of the power
record, and freezes it again at a1421c0; the outline, pins, grid, walls and channels stay, and the function is
unchanged beat for beat on the locked bench and cases. A change that the metal-only ECO makes stays a patch in `eco/`.

## Closed and open

Closed: the specification with every review finding folded in ([doc/design_review.rst](doc/design_review.rst)); a
bit-accurate model with its case generator; the RTL at `COV_WIDTH` 16, whose twelve bench runs match the model beat
for beat on RTL and on the synthesized and final netlists; constraints for both modes; the walled floorplan, scan
stitching into eight chains, spare groups, the clock tree with its trim on sign-off's parasitics, repair in both
modes at both corners, routing, decap, fill and the GDS, built by `make` from the checkout; the metal-only ECO
([eco/README.rst](eco/README.rst)); the hand-off views ([doc/integration.rst](doc/integration.rst)); the planted
faults (`tests/faults/`), each caught by the bench. Release 1.1 closed the clock skew against our bounds; release
1.2 the power at the workload peak and the clock network's share ([runs/power.rst](runs/power.rst)); release 1.2.1
the trim's margin on the related bound and the kit's extra fill rules.

Open: global-route overflow against the router's reserves (196 tracks, none against the physical tracks); the
trim's own reading of the worst related pair falls 5 ps short of the project's clock check (the margin of 35 ps is
the check's), since the router's timer keeps a pad's estimated load by its net's name; `TRIM_PAD_NAMES=fresh` cures
it (161 ps by the check on a trial) but waits for a release signed off with it; the
scheduler's registers stay on the free-running clock, since their enable arrives late; the Kalman lane is gated only
by stage; four mutants survive the draw (the linearity read margin, whose mutant only widens it and leaves the
function as it is, the noise unit's `walk_end` without reset, a queue's read capture held high and the frame
control's strobe edge), and the bench holds twelve runs, the most that sign-off's bench takes; sign-off's power
counts a macro enabled in a share d of the cycles at d squared of its access energy (the power record gives both
figures).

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
and `SIGNOFF_ARGS=--release` applies the release bars; the command takes the two only in separate runs. It runs outside CI and took 55 minutes from an empty build folder for release 1.2.1. `make power-monitor`,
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
