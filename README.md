# Rubellite-TPE

Rubellite-TPE is the Kalman track position estimator of a linear-motor transport controller. Every 20 us frame it
takes one packet of 512 Hall-sensor sine and cosine pairs on a 64-bit AXI4-Stream, turns each pair into a position
with a CORDIC and a per-sensor linearity map, matches it to the mover above the sensor, and runs a two-state Kalman
predict and sequential update for up to 128 movers. The estimates leave on a second AXI4-Stream. It is one flat
block in IHP SG13G2 at 120 MHz with 14 SRAM macros, specified in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst).

![Routed layout without the supply straps: linearity maps, x and v state and Q0 in the west wall, noise maps, covariance state and Q1 in the east wall, lanes in the spine](doc/figures/layout.png)

The picture is the routed, filled layout that `make picture` draws from `build/flow/final/rubellite_tpe.def`, with the
supply nets hidden. Every figure below comes from one `make signoff` in a fresh clone of commit 548857b with an empty
build folder, which built the layout, its metal-only ECO and the hand-off views, ran the whole sign-off of the block
and of the ECO, read the views as a top level would, ran the views check on two faulty sets of models, and ran the
project's checks ([runs/release.rst](runs/release.rst)). The figures equal those recorded in `runs/signoff.csv`,
which both runs' record checks confirmed.

## Status

The block is signed off at the specification's outline, and release 1.0.1 stands with one listed miss of our own:

- **SIGNOFF PASS** on the routed, filled layout at 56% utilization on a die of 3.343 mm2 (32 checks passed), and
  with the release bars (`--release`) in a run of its own on the same layout and views;
- **SIGNOFF PASS** on its metal-only ECO (33 checks passed), and with the release bars in a run of its own;
- every project check passes but the clock skew against our own bounds, which stands in `signoff/pending`
  ([runs/clock_tree_top.rst](runs/clock_tree_top.rst)).

Since release 1.0.1 the flow trims the routed clock tree on sign-off's own parasitics of each corner (the `trim`
stage, [runs/clock_tree_top.rst](runs/clock_tree_top.rst)), with the layout stages' estimates on sign-off's corners.
On the layout that the flow now builds, one `make signoff SIGNOFF_ARGS=--record` on the work build at d61da47 gave
SIGNOFF PASS on the block (31 passed) and on its ECO (32 passed), and every project check passed, the clock skew
included: related skew 172 ps and SRAM clocks +131 ps at the slow corner, 126 ps and +94 ps at the fast, against our
bounds of 200 and 150 ps (`signoff/pending` is empty). `signoff run --release` at 5f17be7 gave SIGNOFF PASS on the
block (32 passed) and on the ECO (33 passed). The clean `make signoff` from which release 1.1 is to be written is not
finished, so the table below still gives release 1.0.1's figures, with the trimmed layout's beside them where they
moved.

Release 1.0.1 is tagged `v1.0.1` on commit 6fe79c3, which adds the documents written from its run; its flow, scripts and
views are those of 548857b, and the commits between change only documents and run records. It delivers the layout of
release 1.0 unchanged (built again from clean folders, the routed DEF files are identical and no layer of either GDS
differs, [runs/release.rst](runs/release.rst)) with new hand-off
views: parasitics of each sign-off corner, extracted as sign-off extracts them, and a timing model of each corner
written on that corner's parasitics, checked against the block to within 25 ps pessimistic and 10 ps optimistic.
Release 1.0 (commit 219f65a, tag `v1.0`) had models built on one RC corner of the layout flow's own extraction,
up to 0.38 ns optimistic at the slow corner. Both stay buildable from their tags.

| Target | Specification | Measured | State |
|---|---|---|---|
| Die area | at most 3,350,000 um2 (56% starting utilization, 3:2) | 2239.20 x 1493.10 um, 3,343,350 um2 | met |
| Utilization | 56% at the start | 55.95% of the core outside the macros (`make check-utilization`; the check holds 56% +- 0.2 for rounding) | met |
| Frame latency, full frame of 128 movers | every estimate within 900 cycles of the first sample | 712 cycles (bench `workload`) | met |
| Setup, both modes, slow corner | closed | func +0.303 ns (`m_axis_tready` to the estimate stream), shift +0.016 ns (`rst_n` into a map channel), TNS 0; trimmed layout: func +0.472 ns, shift +0.372 ns | met, by 16 ps in shift mode (372 ps on the trimmed layout) |
| Hold, both modes, fast and slow corners | closed | +0.060 ns (fast, into `u_lin_1`'s address), +0.155 ns (slow); trimmed layout +0.112 ns (fast), +0.240 ns (slow) | met |
| Static IR drop at peak power | 1.6% per rail (2% at 1.25 times peak) | VDD 0.79%, VSS 0.75% at 149.2 mW, both worst points in the spine (`make check-rails`: every rail stacked); trimmed layout VDD 0.89%, VSS 0.77% at 152.9 mW, of which the clock network 19.3 mW (16.1 mW of 149.2 before the trim) | met |
| Antenna, DRC with density after fill, LVS | clean | 0 antenna, 0 DRC markers (kit deck and density; the extra rules are left out at this size), LVS pass on 101,920 instances | met |
| Decap share of free row space after routing | at least 60% | 87.3% (`make check-decap`) | met |
| Spare-cell groups | about 1% of instances, every cell within 100 um | 719 spares in 120 groups, 1.31%, worst 88.4 um (`make check-spares`) | met |
| Clock skew and insertion delay | SRAM clocks balanced against their registers | release 1.0.1: insertion 1.51 to 1.97 ns (slow), 0.64 to 0.92 ns (fast); related skew 326 ps (slow) and 167 ps (fast) against our 200 ps bound; SRAM clocks -97 to +204 ps from their registers against 150 ps (`make check-clock-skew` as it ran at 548857b, on the layout flow's parasitics; on sign-off's parasitics of each corner the same layout gives related 361 and 262 ps, SRAM +241 and -168 ps). Trimmed layout (record run at d61da47): insertion 1.59 to 1.98 ns (slow), 0.64 to 0.87 ns (fast), related 172 and 126 ps, SRAM +131 and +94 ps, on sign-off's parasitics | open in release 1.0.1; met on the trimmed layout |
| Supply rails | every Metal1 rail joined to each TopMetal1 strap over it | 394 rails, 0 without a stack (`make check-rails`) | met |
| SRAM clocks | on the free-running clock | 20 of 20 pins (`make check-macro-clocks`) | met |
| Scan shift, four-state reset | every chain shifts, no control output unknown after reset | 8 chains of 972 flip-flops shift 3,029 bits unchanged; reset check passes on RTL and routed netlist | met |
| Metal-only ECO | estimate-valid gated with the frame fault flag, base layers unchanged | three spare cells rewired on Metal1 to Metal5, the status flag taken from its buffered copy beside the pins; 0 of 16 base layers differ (`make check-xor`); no cell added, moved or resized; SIGNOFF PASS with the release bars (`signoff/rubellite_tpe_eco.toml`, [runs/eco.rst](runs/eco.rst)) | met |
| Hand-off views | read by a top level | LEF abstract and slow and fast models committed in `views/`, SPEF of each sign-off corner equal to sign-off's net by net; a stand-in top from the views alone reads all 156 timed ports within -9 to +4 ps of the block timed flat on the same parasitics (window -25 to +10 ps), and the check fails on release 1.0's models and on a model written with both corners loaded; the abstract's 162 pins equal the layout's (`make check-views`, [doc/integration.rst](doc/integration.rst)) | met |
| Global route | no overflow | no gcell edge over the physical tracks; 1,070 edges over the router's reserves by 1,547 tracks at the route stage (1,454 on the present flow; the trim adds none), detailed routing clean | open, [runs/outline.rst](runs/outline.rst) |
| Cell count | about 33,000 standard cells | 40,049 after synthesis at `COV_WIDTH` 16 (38,600 logic cells) | 21% over the estimate, [runs/cov_width.rst](runs/cov_width.rst) |
| Update loop | at most 16 cycles | 14 cycles (RTL assertion) | met |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | met |

## RTL freeze

The RTL is frozen as of commit 60582ab, the last change under `rtl/`, and the outline with it: die 2239.20 x
1493.10 um (3.343 mm2), core 2229.60 x 1485.54 um, at the specification's 56%. The first routed layouts used a die of
2272.32 x 1515.78 um at 54.5% with routing alleys behind the walls ([runs/outline.rst](runs/outline.rst)). From here
an RTL change needs a reason from a report, a review finding or a failing test, and a change that the metal-only ECO
makes stays a patch in `eco/`.

## Closed and open

Closed: the specification with every review finding folded in ([doc/design_review.rst](doc/design_review.rst)); a
bit-accurate model with its case generator; the RTL at `COV_WIDTH` 16, whose eleven bench runs match the model beat
for beat on RTL and on the synthesized and final netlists; constraints for both modes; the walled floorplan at 56%,
scan stitching into eight chains, spare groups, clock tree with the SRAMs balanced against their registers on the
free-running clock, repair in both modes at both corners, routing, repair on the extracted wires, decap, fill and the
GDS, built by `make` from the checkout; the metal-only ECO with its own patch, cases and sign-off
([eco/README.rst](eco/README.rst)); the hand-off views with a top-level reading of them
([doc/integration.rst](doc/integration.rst)); the design's own planted faults (`tests/faults/`), each caught by the
bench in every whole run; the VSS rail fix ([runs/vss_drop.rst](runs/vss_drop.rst)) and the diagnosis of the halo
trial's failing netlist, which was the SRAM clock balance hanging SRAMs below clock gates
([runs/netlist_diagnosis.rst](runs/netlist_diagnosis.rst)).

Open: release 1.1 with the trimmed clock tree (the project's clock check passes on the flow's present layout,
related 172 ps and SRAM +131 ps at the slow corner on sign-off's parasitics, but its whole sign-off runs, the
ECO and views on it, the release bars and the clean `make signoff` are still to run,
[runs/clock_tree_top.rst](runs/clock_tree_top.rst)); global-route overflow against the router's reserves
(1,454 tracks at the route stage on the present flow, 1,547 in release 1.0.1; none against the physical tracks); thin margins in shift-mode setup (16 ps, `rst_n` into a map channel) and
fast-corner hold (60 ps); the layout flow's route stage times on its own extraction, 0.13 to 0.24 ns above
sign-off at the slow corner.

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
and `SIGNOFF_ARGS=--release` applies the release bars; the command takes the two only in separate runs. It runs outside CI and takes about two hours from an empty build folder. `make update-views`
copies the abstract and timing models into `views/`, and `make picture` draws the layout picture.

`build/` holds every result; make it a link to a folder outside the checkout if you like. Each flow stage runs again
only when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst): the synthesis, place-and-route, simulation and equivalence tools, OpenROAD,
KLayout (GDS merge, fill and the base-layer XOR), Verilator and Python 3 with pytest. Everything that names a tool or
holds its commands lives in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model and case generator |
| `tests/` | model tests, generated cases, planted faults, reset and scan checks, cases for the layout checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts (setup, floorplan, power grid, scan, placement, channel feeds, spares, clock tree, routing, GDS, ECO, views) |
| `views/` | the abstract and timing models as handed off, generated by `make update-views` |
| `eco/` | the metal-only ECO's patch to RTL, model and bench |
| `tools/` | tool-specific scripts and notes |
| `scripts/` | the project's own checks and CI driver |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
