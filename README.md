# Rubellite-TPE

Rubellite-TPE is the Kalman track position estimator of a linear-motor transport controller. Every 20 us frame it
takes one packet of 512 Hall-sensor sine and cosine pairs on a 64-bit AXI4-Stream, turns each pair into a position
with a CORDIC and a per-sensor linearity map, matches it to the mover above the sensor, and runs a two-state Kalman
predict and sequential update for up to 128 movers. The estimates leave on a second AXI4-Stream. It is one flat
block in IHP SG13G2 at 120 MHz with 14 SRAM macros, specified in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst).

![Placed layout: linearity maps, x and v state and Q0 in the west wall, noise maps, covariance state and Q1 in the east wall, lanes in the spine](doc/figures/layout.png)

The picture is the placed layout of commit e22237e (`make picture`, from `build/flow/place/place.def`).

## Status

The block is not signed off. The specification, reference model, RTL, testbench, constraints and the layout flow
through placement are in place; clock tree, routing, fill, GDS and a whole sign-off run are not done yet. Figures
below come from commit e22237e unless a row names another run.

| Target | Specification | Measured | State |
|---|---|---|---|
| Frame latency, full frame of 128 movers | every estimate within 900 cycles of the first sample | 712 cycles (bench `workload`) | met |
| Cell count | about 33,000 standard cells | 39,939 after synthesis at `COV_WIDTH` 16 (41,576 in the trial by unit) | 21% over the estimate, see [runs/cov_width.rst](runs/cov_width.rst) |
| Utilization | 56% at the start | 55.90% of the core outside the macros, die 2238.24 x 1493.10 um | met |
| Setup, slow corner, placed, 5% OCV, 250 ps uncertainty | WNS no worse than -0.42 ns at placement | +0.533 ns, TNS 0 (ideal clocks) | met at placement |
| Setup and hold closed in both modes | closed at sign-off | hold -0.287 ns at the fast corner before repair; no routed layout | open |
| Global route | no overflow before detailed routing | 2,841 overflow, 0.6% of the die over capacity | open |
| Static IR drop | 1.6% at peak power (2% at 1.25 times peak) | not run | open |
| Antenna, density after fill, DRC, LVS | clean | not run | open |
| Decap share of free row space after routing | at least 60% | not run | open |
| Spare-cell groups | about 1% of instances, every cell within 100 um | not placed | open |
| Metal-only ECO | estimate-valid gated with the frame fault flag | registers placed at the east outputs | open |
| Update loop | at most 16 cycles | 14 cycles (RTL assertion); placed loop paths +0.75 ns inside the lane | met |
| Coverage | 90% of lines and branches | 98.3% of lines, 97.7% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | met |

## Closed and open

Closed: the specification with the review findings folded in ([doc/design_review.rst](doc/design_review.rst)); a
bit-accurate model with its case generator; the RTL at `COV_WIDTH` 16, whose ten bench runs match the model beat for
beat; constraints for both modes, clean in the early sign-off run; the walled floorplan, scan stitching into eight
chains and placement, proved equivalent to the RTL; the checks of the project's own listed below.

Open: hold repair, the clock tree, detailed routing, antenna repair, decap, spare cells, fill and the GDS; the whole
sign-off run with power and IR drop; the metal-only ECO and the release. The kit's Liberty for the 512x64 macro states
its read-data pins' capacitance limit in the wrong unit, which sign-off will flag on all 512 of them; this waits for
the first whole run.

## Running it

The test command is `make ci` (what `.ci/run` calls). It runs:

- `make model-tests`: the reference model's tests (`tests/test_model.py`, needs pytest);
- `make bench`: `signoff run` for lock, design, bench, coverage and mutants;
- `make all`: synthesis, floorplan, placement with scan, the early sign-off run on the placed DEF in both modes, the
  floorplan and scan target check, and equivalence of the placed netlist with the RTL;
- `make check-macro-inputs`, `make reset-check`, `make scan-shift`: the macro-input structure check, the four-state
  reset check on RTL and placed netlist, and the scan shift simulation.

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
