# Rubellite-TPE

Rubellite-TPE is the Kalman track position estimator of a linear-motor transport controller. Every 20 us frame it
takes one packet of 512 Hall-sensor sine and cosine pairs on a 64-bit AXI4-Stream, turns each pair into a position
with a CORDIC and a per-sensor linearity map, matches it to the mover above the sensor, and runs a two-state Kalman
predict and sequential update for up to 128 movers. The estimates leave on a second AXI4-Stream. It is one flat
block in IHP SG13G2 at 120 MHz with 14 SRAM macros, specified in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst).

![Routed layout without the supply straps: linearity maps, x and v state and Q0 in the west wall, noise maps, covariance state and Q1 in the east wall, lanes in the spine](doc/figures/layout.png)

The picture is the routed, filled layout that `make picture` draws from `build/flow/final/rubellite_tpe.def`, with
the supply nets hidden. Figures below come from a fresh clone at commit 6072451 with an empty build folder, in which
`make final eco eco-synth` built the layout of the frozen design and its metal-only ECO and `make signoff` then ran a
whole sign-off of each and the project's checks (run records [runs/signoff_first.rst](runs/signoff_first.rst) and
[runs/eco.rst](runs/eco.rst)).

## Status

The block is signed off: in that run the sign-off command gave **SIGNOFF PASS** on the routed, filled layout of the
frozen design (30 checks passed) and on its metal-only ECO (31 passed), and every project check passed, the
base-layer XOR of the two GDS files included. `signoff/pending` is empty. The RTL is frozen (below). The release
is not done yet.

| Target | Specification | Measured | State |
|---|---|---|---|
| Frame latency, full frame of 128 movers | every estimate within 900 cycles of the first sample | 712 cycles (bench `workload`) | met |
| Setup, both modes, slow corner | closed | func +0.483 ns, shift +0.861 ns, TNS 0 | met |
| Hold, both modes, fast and slow corners | closed | +0.023 ns (fast, a scan hop into `u_state_1`), +0.088 ns (slow) | met, by 23 ps at the fast corner |
| Static IR drop at peak power | 1.6% per rail (2% at 1.25 times peak) | VDD 0.86%, VSS 1.54% at 147.5 mW | met, VSS by 0.8 mV |
| Antenna, DRC with density after fill, LVS | clean | 0 antenna, 0 DRC markers (kit deck and density; the extra rules are left out at this size, as a release run does), LVS pass | met |
| Decap share of free row space after routing | at least 60% | 88.6% (`make check-decap`) | met |
| Spare-cell groups | about 1% of instances, every cell within 100 um | 725 spares in 121 groups, 1.40%, worst 89.0 um (`make check-spares`) | met |
| Utilization | 56% at the start | 54.43% of the core outside the macros (`make check-utilization`) | met within 2 points; lowered from 55.90% to clear routing congestion, [runs/route.rst](runs/route.rst) |
| Clock skew and insertion delay | SRAM clocks balanced against their registers | insertion 1.37 to 1.59 ns (slow), related skew 162 ps against our 200 ps bound, SRAM clock at most 124 ps after its registers against 150 ps (`make check-clock-skew`, [runs/clock_tree.rst](runs/clock_tree.rst)) | met |
| Scan shift, four-state reset | every chain shifts, no control output unknown after reset | 8 chains of 972 flip-flops shift 3,029 bits unchanged; reset check passes on RTL and routed netlist | met |
| Metal-only ECO | estimate-valid gated with the frame fault flag, base layers unchanged | three spare cells rewired on Metal1 to Metal5; 0 of 16 base layers differ (`make check-xor`); no cell added, moved or resized, SIGNOFF PASS (`signoff/rubellite_tpe_eco.toml`) | met |
| Global route | no overflow | 234 gcell edges over the router's reserves by 266 tracks, none over the physical tracks; detailed routing clean | open |
| Cell count | about 33,000 standard cells | 40,049 after synthesis at `COV_WIDTH` 16 (38,600 logic cells) | 21% over the estimate, [runs/cov_width.rst](runs/cov_width.rst) |
| Update loop | at most 16 cycles | 14 cycles (RTL assertion) | met |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | met |

## RTL freeze

The RTL is frozen as of commit 60582ab, the last change under `rtl/`, and the outline with it: die 2272.32 x
1515.78 um (3.444 mm2), core 2222.40 x 1508.22 um. From here an RTL change needs a reason from a report, a review
finding or a failing test, and a change that the metal-only ECO makes stays a patch in `eco/`.

## Closed and open

Closed: the specification with every review finding folded in ([doc/design_review.rst](doc/design_review.rst)); a
bit-accurate model with its case generator; the RTL at `COV_WIDTH` 16, whose eleven bench runs match the model beat
for beat on RTL and on the synthesized and final netlists; constraints for both modes; the walled floorplan, scan
stitching into eight chains, spare groups, clock tree with the SRAMs balanced against their registers, repair in both
modes at both corners, routing, decap, fill and the GDS, built by `make` from the checkout; the metal-only ECO with
its own patch, cases and sign-off ([eco/README.rst](eco/README.rst)); the sign-off checks listed above; the project's
own checks of the macro inputs, the four-state reset, the scan shift, utilization, clock skew, decap, spares and the
base-layer XOR.

Open: the release; the hand-off views (`make views`: LEF abstract, timing models, netlist, SPEF, SDC and GDS) came
after that run, from the same routed and ECO layouts, and no top level has read them yet; global-route overflow
against the router's reserves at the map channels' mouths; thin margins in the VSS drop (0.8 mV, traced to a row in
the west opening whose ground rail gets no via stack past the macro grid's halo,
[runs/vss_drop.rst](runs/vss_drop.rst)) and in fast-corner hold (23 ps on one scan hop); the failing netlist of the
dropped halo trial, whose cause was not found.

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
and on the ECO, then the project's checks (`make project-checks`: utilization, clock skew, decap,
spares, the four-state reset check and the scan shift on the routed netlist, base-layer XOR; `make eco-checks`: the
reset check and scan shift on the ECO's netlist). It runs outside CI and takes about two hours from an empty build
folder. `make picture` draws the layout picture.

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
| `tests/` | model tests, generated cases, reset and scan checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts (setup, floorplan, power grid, scan, placement, spares, clock tree, routing, GDS, ECO) |
| `eco/` | the metal-only ECO's patch to RTL, model and bench |
| `tools/` | tool-specific scripts and notes |
| `scripts/` | the project's own checks and CI driver |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
