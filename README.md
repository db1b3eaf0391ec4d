# Rubellite-TPE

Rubellite-TPE is the Kalman track position estimator of a linear-motor transport controller. Every 20 us frame it
takes one packet of 512 Hall-sensor sine and cosine pairs on a 64-bit AXI4-Stream, turns each pair into a position
with a CORDIC and a per-sensor linearity map, matches it to the mover above the sensor, and runs a two-state Kalman
predict and sequential update for up to 128 movers. The estimates leave on a second AXI4-Stream. It is one flat
block in IHP SG13G2 at 120 MHz with 14 SRAM macros, specified in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst).

![Placed layout: linearity maps, x and v state and Q0 in the west wall, noise maps, covariance state and Q1 in the east wall, lanes in the spine](doc/figures/layout.png)

The picture is the routed layout of commit f516ad4 (`make picture` on `build/flow/final/rubellite_tpe.def`).

## Status

The block is not signed off yet. The sign-off command gives **SIGNOFF PASS** on the routed, filled layout of commit
f516ad4 (a whole run at commit 8732156: 30 checks passed, 4 not applicable; run record
[runs/signoff_first.rst](runs/signoff_first.rst)). Two of the project's own checks still miss and stand in
`signoff/pending`: the clock skew around the SRAMs, and the base-layer XOR, which waits for the metal-only ECO. The
ECO and the release are not done, and the RTL is not frozen. Figures come from that layout unless a row names another.

| Target | Specification | Measured | State |
|---|---|---|---|
| Frame latency, full frame of 128 movers | every estimate within 900 cycles of the first sample | 712 cycles (bench `workload`) | met |
| Setup, both modes, slow corner | closed | func +0.540 ns, shift +0.775 ns, TNS 0 | met |
| Hold, both modes, fast and slow corners | closed | func +0.051 ns (fast), +0.084 ns (slow); shift +0.051 ns | met |
| Static IR drop at peak power | 1.6% per rail (2% at 1.25 times peak) | VDD 0.80%, VSS 1.52% at 148.4 mW | met, VSS by 0.9 mV |
| Antenna, DRC with density after fill, LVS | clean | 0 antenna, 0 DRC markers (kit deck and density; the extra rules are left out at this size, as a release run does), LVS pass | met |
| Decap share of free row space after routing | at least 60% | 88.8% (`make check-decap`) | met |
| Spare-cell groups | about 1% of instances, every cell within 100 um | 725 spares in 121 groups, 1.39%, worst 89.0 um (`make check-spares`) | met |
| Utilization | 56% at the start | 54.43% of the core outside the macros (`make check-utilization`); die 2272.32 x 1515.78 um | met within 2 points; lowered from 55.90% to clear routing congestion, [runs/route.rst](runs/route.rst) |
| Clock skew and insertion delay | SRAM clocks balanced against their registers | insertion 1.59 to 1.90 ns (slow), related skew 267 ps against our 200 ps bound, SRAM clock up to 266 ps late against 150 ps (`make check-clock-skew`) | open, in `signoff/pending` |
| Metal-only ECO | estimate-valid gated with the frame fault flag, base layers unchanged | registers at the east outputs and a spare group beside them; ECO not built | open |
| Global route | no overflow | 181 edges over the router's target, none over the physical tracks; detailed routing clean | open |
| Cell count | about 33,000 standard cells | 40,049 after synthesis at `COV_WIDTH` 16 (38,600 logic cells) | 21% over the estimate, [runs/cov_width.rst](runs/cov_width.rst) |
| Update loop | at most 16 cycles | 14 cycles (RTL assertion) | met |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | met |

## Closed and open

Closed: the specification with every review finding folded in ([doc/design_review.rst](doc/design_review.rst)); a
bit-accurate model with its case generator; the RTL at `COV_WIDTH` 16, whose eleven bench runs match the model beat
for beat on RTL and on the synthesized and final netlists; constraints for both modes; the walled floorplan, scan
stitching into eight chains, spare groups, clock tree, repair in both modes at both corners, routing, decap, fill and
the GDS, built by `make` from the checkout; the sign-off checks listed above; the project's own checks of the
macro inputs, the four-state reset, the scan shift, utilization, decap and spares.

Open: the clock tree's balance around the SRAMs (the sign-off timing passes, our tighter skew bound does not); the
thin VSS margin at the west input buffers; global-route overflow; `make signoff` from a clean checkout in one go; the metal-only ECO and its
base-layer XOR; RTL freeze and the release.

## Running it

The test command is `make ci` (what `.ci/run` calls). It runs:

- `make model-tests`: the reference model's tests (`tests/test_model.py`, needs pytest);
- `make bench`: `signoff run` for lock, design, bench, coverage and mutants;
- `make all`: synthesis, floorplan, placement with scan, the early sign-off run on the placed DEF in both modes, the
  floorplan and scan target check, and equivalence of the placed netlist with the RTL;
- `make check-macro-inputs`, `make reset-check`, `make scan-shift`: the macro-input structure check, the four-state
  reset check on RTL and placed netlist, and the scan shift simulation.

`make signoff` builds the filled GDS (clock tree, routing, decap, fill) and runs the whole `signoff run` and the
layout checks (`make project-checks`: utilization, clock skew, decap, spares, base-layer XOR). It takes about an hour
and is not part of CI.

`build/` holds every result; make it a link to a folder outside the checkout if you like. Each flow stage runs again
only when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst): the synthesis, place-and-route, simulation and equivalence tools, OpenROAD,
Verilator and Python 3 with pytest. Everything that names a tool or holds its commands lives in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model and case generator |
| `tests/` | model tests, generated cases, reset and scan checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts (setup, floorplan, power grid, scan, placement) |
| `tools/` | tool-specific scripts and notes |
| `scripts/` | the project's own checks and CI driver |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
