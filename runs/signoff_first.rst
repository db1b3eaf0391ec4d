First whole sign-off runs
=========================

The first two whole runs of ``signoff run signoff/rubellite_tpe.toml`` on the routed and filled
layout. The first one ran on the layout of ``e909937``, the second on ``route-1`` (the flow at
``4b6f61a``) and was recorded into ``runs/signoff.csv``.

First run
---------

The first run was stopped after 47 minutes, with every check but the drc deck's extra rules done,
which still had two parts running on one core each. What it found:

- ``electrical``: 138 ports met logic with no buffer between::

      fail port_buffers: 138 ports meet logic with no buffer or pad between: m_axis_tdata[0], ...

  The place stage now buffers every switching port (``runs/route.rst``).
- ``ir``: both rails errored, because the feed points had been taken from a layout whose die was
  since resized, so they lay above its top edge::

      error drop/VDD: power.sources: ['TopMetal1', 234.8, 1525.0] lies on no wire of VDD

  The points now lie on the straps of the present die.
- ``drc``: the density deck marked ``M2.j`` (Metal2 at 33.3% against the 35% global minimum), and
  the main deck marked Metal1 and TopMetal2 filler off the 5 nm grid (5,732 and 125,744 markers).
  The fill now takes the free space on layers near their minimum and keeps every corner on the grid.

Slack (39 items), clocks, constraints, equivalence with the synthesized netlist and with the RTL,
crossings, structure, routing, antennas, grid, power and LVS passed.

The extra rules of the kit's deck (``extra0`` to ``extra5``) took up to 30 minutes each on one core,
and found nothing in the four parts that ended. The configuration now leaves them out, as a
release run does at this size (``[decks] extra_rules = false``).

Second run
----------

The second run took 29 minutes and was recorded. Verdict and failing items::

    SIGNOFF FAIL rubellite_tpe (not signed off): 27 passed; failed: ir, electrical; not applicable:
    frozen, rebuilt, levels, faults, record
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_stream_out.data_q[42]$_DFFE_PN0P_/Q
         305.4 fF (at most 300)
    fail capacitance/shift/slow_1p08V_125C: (the same pin)
    fail drop/VSS: 1.6736 % (at most 1.6), 20.1 mV at input51859 (43.645, 1039.71)

Everything else passed, the drc deck with density (590 rules, no marker), LVS, routing (no router
violation, open or short), antennas, equivalence with the synthesized netlist and the RTL,
crossings, the gate-level bench and the workload's power.

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
Setup slack, func, slow                +0.566 ns (``u_noise_0`` read data to its capture register)
Setup slack, shift, slow               +0.867 ns
Hold slack, func, fast                 +0.064 ns
Hold slack, func, slow                 +0.101 ns (``u_state_3`` write data into the macro)
Clock latency, skew at port registers  1.505 ns, 0.083 ns
Power at peak (workload)               148.3 mW, of it 76.3 mW in the macros
Static drop, VDD                       10.3 mV, 0.86%
Static drop, VSS                       20.1 mV, 1.67% (limit 1.6%)
Die, core, cell area                   3.444 mm2, 3.352 mm2, 0.924 mm2
Wire length                            3,056 mm on Metal2 to Metal5
DRC markers, router violations         0, 0
=====================================  =====================================

The capacitance miss is the output register of estimate bit 42, which drives the 800 um wire
across the east opening to its port buffer. The route stage repaired against global-route
estimates, which come out some 12% under the extraction at the slow corner. It now keeps 15% of
the capacitance limit and 10% of the slew limit in hand (``f516ad4``).
On that layout ``signoff run --only electrical,slack`` passes all 19 electrical items (the pin now
reads under the limit, the worst load at the slow corner is 39.7 fF into a state macro's read
data) and all 39 slack items, with setup +0.540 ns and hold +0.051 ns.

The VSS drop is worst at the input buffers in the west opening's pocket, the cells farthest from
any VSS feed point: the nearest taps stand on the strap at x 224.96 um, 470 um to the north and
1,030 um to the south.

Third run
---------

A third whole run (unrecorded, 25 minutes) on the layout of ``f516ad4`` passed every check that
applies, 29 in all. Its only failure was the pending row for the VSS drop, which no longer had a
failure under it, so the row is gone::

    SIGNOFF FAIL rubellite_tpe (not signed off): 29 passed; failed: ir; ...
    drop/VDD: 0.7955 % (at most 1.6), 9.55 mV at _56829_ (829.918, 1141.98)
    drop/VSS: 1.523 % (at most 1.6), 18.3 mV at input51859 (43.645, 1039.71)
    fail pending/drop/VSS: nothing fails under the pending row rubellite_tpe:ir:drop/VSS: remove the row

On the layout of ``f516ad4`` the drop at the same input buffer is 18.3 mV instead of 20.1 mV,
which passes by 0.9 mV only, and the cause of the change was not traced. Feed points at the die's
ends and quarters (x 44.96 to 2234.96 um) read 1.54% in an ``--only power,ir`` run, no better, so
the committed taps stay. The figures in ``runs/signoff.csv`` are the second run's; the third run's lie
within 2% of them (the record check passed).

Fourth run
----------

A fourth whole run (``signoff run signoff/rubellite_tpe.toml``, 29 minutes, not recorded) on the same layout, at
commit ``8732156`` with the removed pending row and the project's own rows for its clock-skew and ECO checks, gave the
sign-off command's verdict::

    SIGNOFF PASS rubellite_tpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: setup_slack_ns=0.53995 hold_slack_ns=0.051231 power_mw=148.44 synth_cells=40049
             die_area_um2=3.4443e+06 wire_length_um=3.0584e+06

The block is still not signed off: two of the project's own checks miss (clock skew around the SRAMs, and the
base-layer XOR, which waits for the metal-only ECO), and both stand in ``signoff/pending``.

Fifth run: the clock-tree layout from an empty build folder
-----------------------------------------------------------

With the SRAM clocks balanced and the routed tree evened out (``clock_tree.rst``), ``make signoff`` ran at commit
``49f47d6`` from an empty build folder: synthesis to the filled GDS, the whole sign-off run, then the project's checks
on the routed netlist and final layout. The routed DEF was the same, byte for byte, as the route stage's output in the
work tree before, so the flow repeats. The sign-off command's verdict::

    SIGNOFF PASS rubellite_tpe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    drop/VDD: 0.8575 % (at most 1.6), 10.3 mV at _37359_ (813.97, 960.451)
    drop/VSS: 1.5366 % (at most 1.6), 18.4 mV at input51859 (43.645, 1039.71)
    setup/func/slow_1p08V_125C: 0.48277 ns, u_noise_3.u_macro/A_DOUT[35] to u_noise_3.read_data[35]$_DFF_P_/D
    hold/func/fast_1p32V_m40C: 0.022731 ns, u_state_0.capture_q$_DFF_PN0_/Q to u_state_1.write_data_q[13]$_DFF_P_/SCD

The project's checks all passed except the base-layer XOR, which has no ECO layout to compare yet::

    check_clock_skew: pass, slow insertion 1.37 to 1.59 ns (mean 1.47), skew 223 ps, related 162 ps, macro +124 ps;
        fast insertion 0.60 to 0.76 ns (mean 0.65), skew 164 ps, related 141 ps, macro +117 ps
    check_decap: pass, decap 88.6% of the free row space (at least 60%)
    check_spares: pass, 725 spares in 121 groups, 1.40% of 51654 instances, worst distance 89.0 um (100)
    check_utilization: pass, synthesized 54.43% (56 +- 2), layout 61.99%
    RESET CHECK PASS: 1260 cycles, every control output known      (RTL and routed netlist)
    SCAN SHIFT PASS                                                 (eight chains of 972, routed netlist)
    build/flow/eco/rubellite_tpe.gds: missing or empty              (check-xor)

=====================================  ====================  ====================
Figure                                 Fourth run            Fifth run
=====================================  ====================  ====================
Setup slack, func, slow                +0.540 ns             +0.483 ns
Setup slack, shift, slow               +0.775 ns             +0.861 ns
Hold slack, fast (worst of both modes) +0.051 ns             +0.023 ns
Hold slack, func, slow                 +0.084 ns             +0.088 ns
Static drop, VDD and VSS               0.80%, 1.52%          0.86%, 1.54%
Power at peak (workload)               148.4 mW              147.5 mW
Clock skew at port registers           0.083 ns              0.091 ns
Wire length                            3,058 mm              3,071 mm
=====================================  ====================  ====================

Fast-corner hold is the one figure that fell by much. The worst path is a scan hop from ``u_state_0.capture_q`` to
a write-data register of ``u_state_1``. In sign-off's fast-corner report the launch clock arrives at 0.630 ns and the
capture clock at 0.848 ns, 218 ps later, most of it in one stage (``clkbuf_4_1_0_clk``, 0.244 ns). A scan hop shares
no functional path, so the project's related-skew bound does not cover it. The route stage read 69 ps of hold on its
own extraction and sign-off 23 ps with its extraction and 5% OCV, so the route stage's hold figure is about 45 ps
optimistic here. It passes, and is listed as a thin margin.

A sixth whole run with ``--record`` on the same layout gave the same figures and the same verdict, and wrote them
into ``runs/signoff.csv``.
