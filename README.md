# Rubellite-TPE

Rubellite-TPE is the Kalman track position estimator of a linear-motor transport controller. Every 20 us frame it
takes one packet of 512 Hall-sensor sine and cosine pairs on a 64-bit AXI4-Stream, turns each pair into a position
with a CORDIC and a per-sensor linearity map, matches it to the mover above the sensor, and runs a two-state Kalman
predict and sequential update for up to 128 movers. The estimates leave on a second AXI4-Stream. It is one flat
block in IHP SG13G2 at 120 MHz with 14 SRAM macros, specified in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst).

![Routed layout without the supply straps: linearity maps, x and v state and Q0 in the west wall, noise maps, covariance state and Q1 in the east wall, lanes in the spine](doc/figures/layout.png)

The picture is the routed, filled layout that `make picture` draws from `build/flow/final/rubellite_tpe.def`, with the
supply nets hidden. Every figure below comes from one `make signoff` in a fresh clone of commit 5f17be7 with an empty
build folder, which built the layout with its clock trim, its metal-only ECO and the hand-off views, ran the whole
sign-off of the block and of the ECO, read the views as a top level would, ran the views check on two faulty sets of
models, and ran the project's checks ([runs/release.rst](runs/release.rst)). The figures equal those recorded in
`runs/signoff.csv`, which both runs' record checks confirmed.

## Status

The block is signed off at the specification's outline, and release 1.1 stands with no listed miss:

- **SIGNOFF PASS** on the routed, filled layout at 56% utilization on a die of 3.343 mm2 (32 checks passed), and
  with the release bars (`--release`) in a run of its own on the same layout and views;
- **SIGNOFF PASS** on its metal-only ECO (33 checks passed), and with the release bars in a run of its own;
- every project check passes, the clock skew against our own bounds included, and `signoff/pending` is empty.

Release 1.1 is tagged `v1.1`, on the commit that adds the documents written from its run; its flow, scripts and views
are those of 5f17be7. It closes release 1.0's one listed miss, the clock tree: the routed tree is now trimmed on
sign-off's own parasitics of each corner (the `trim` stage), and the layout stages estimate wires on sign-off's
corners ([runs/clock_tree_top.rst](runs/clock_tree_top.rst)). Related skew is 172 ps and the SRAM clocks +131 ps from
their registers at the slow corner (126 and +94 ps at the fast) against our bounds of 200 and 150 ps, where release
1.0.1 had 361 and +241 ps on the same parasitics. Releases 1.0.1 (commit 6fe79c3, tag `v1.0.1`) and 1.0 (commit
219f65a, tag `v1.0`) stay buildable from their tags.

| Target | Specification | Measured | State |
|---|---|---|---|
| Die area | at most 3,350,000 um2 (56% starting utilization, 3:2) | 2239.20 x 1493.10 um, 3,343,350 um2 | met |
| Utilization | 56% at the start | 55.95% of the core outside the macros (`make check-utilization`; the check holds 56% +- 0.2 for rounding) | met |
| Frame latency, full frame of 128 movers | every estimate within 900 cycles of the first sample | 712 cycles (bench `workload`) | met |
| Setup, both modes, slow corner | closed | func +0.472 ns (`u_noise_1`'s read data into its capture register), shift +0.372 ns (`rst_n` into `u_noise_0`'s read register), TNS 0 (release 1.0.1: +0.303 and +0.016 ns) | met |
| Hold, both modes, fast and slow corners | closed | +0.112 ns (fast, between two atan lane stages), +0.240 ns (slow) (release 1.0.1: +0.060 and +0.155 ns) | met |
| Static IR drop at peak power | 1.6% per rail (2% at 1.25 times peak) | VDD 0.89%, VSS 0.77% at 152.9 mW, both worst points in the spine (`make check-rails`: every rail stacked); the clock network takes 19.3 mW of it (12.6%; 16.1 mW of 149.2 mW on release 1.0.1's tree) | met |
| Antenna, DRC with density after fill, LVS | clean | 0 antenna, 0 DRC markers (kit deck and density; the extra rules are left out at this size), LVS pass on 99,520 instances | met |
| Decap share of free row space after routing | at least 60% | 87.7% (`make check-decap`) | met |
| Spare-cell groups | about 1% of instances, every cell within 100 um | 725 spares in 121 groups, 1.34%, worst 87.6 um (`make check-spares`) | met |
| Clock skew and insertion delay | SRAM clocks balanced against their registers | insertion 1.59 to 1.98 ns (slow), 0.64 to 0.87 ns (fast); related skew 172 ps (slow) and 126 ps (fast) against our 200 ps bound; SRAM clocks +131 ps (slow) and +94 ps (fast) from their registers at worst, against 150 ps (`make check-clock-skew` on sign-off's parasitics of each corner; release 1.0.1 had 361 and 262 ps, +241 and -168 ps) | met |
| Supply rails | every Metal1 rail joined to each TopMetal1 strap over it | 394 rails, 0 without a stack (`make check-rails`) | met |
| SRAM clocks | on the free-running clock | 20 of 20 pins (`make check-macro-clocks`) | met |
| Scan shift, four-state reset | every chain shifts, no control output unknown after reset | 8 chains of 972 flip-flops shift 3,029 bits unchanged; reset check passes on RTL and routed netlist | met |
| Metal-only ECO | estimate-valid gated with the frame fault flag, base layers unchanged | three spare cells rewired on Metal1 to Metal5, the status flag taken from the status register's own net, which drives the port buffer; 0 of 16 base layers differ (`make check-xor`); no cell added, moved or resized; SIGNOFF PASS with the release bars (`signoff/rubellite_tpe_eco.toml`, [runs/eco.rst](runs/eco.rst)) | met |
| Hand-off views | read by a top level | LEF abstract and slow and fast models committed in `views/`, SPEF of each sign-off corner equal to sign-off's net by net; a stand-in top from the views alone reads all 156 timed ports within -8 to +5 ps of the block timed flat on the same parasitics (window -25 to +10 ps), and the check fails on release 1.0's models and on a model written with both corners loaded; the abstract's 162 pins equal the layout's (`make check-views`, [doc/integration.rst](doc/integration.rst)) | met |
| Global route | no overflow | no gcell edge over the physical tracks; 1,454 tracks over the router's reserves at the route stage (1,547 in release 1.0.1; the trim adds none), detailed routing clean | open, [runs/outline.rst](runs/outline.rst) |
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

Closed in release 1.1: the clock skew against our own bounds, by the trim of the routed tree on sign-off's
parasitics ([runs/clock_tree_top.rst](runs/clock_tree_top.rst)).

Open: global-route overflow against the router's reserves (1,454 tracks at the route stage, none against the
physical tracks; detailed routing is clean); the trim's margin is thin (28 ps on the related bound and 19 ps on the
SRAM bound at the slow corner), since its smallest pad adds 56 ps and leaves that need less stay as they are; the
route stage still times and repairs on the router's own extraction, which with the corner estimates read func setup
52 ps above sign-off on the untrimmed layout (the trim stage times on sign-off's parasitics); tree structures with
their own top (equal wire, SRAMs as leaves) were not tried, since the trimmed stock tree met the bounds.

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
and `SIGNOFF_ARGS=--release` applies the release bars; the command takes the two only in separate runs. It runs outside CI and took 66 minutes from an empty build folder for release 1.1. `make update-views`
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
