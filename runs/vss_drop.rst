VSS drop in the west opening
============================

The worst VSS drop of every whole run sits at the same input buffer of the sample stream, ``input51859`` at
(43.6, 1039.7) um in the west opening (1.52 to 1.67% against 1.6%). The nearest VSS taps stand on the TopMetal1 strap
at x 224.96 um, 470 um to the north and 1,030 um to the south, so this corner is far from any feed point, but the
drop there was higher than its neighbours' by more than distance explains.

Cause
-----

The row at y 1039.5 um (``ROW_274``) lies in the west opening, next to a macro edge. Its VSS rail has no via stack from
Metal1 up to the TopMetal1 straps over the whole opening, while the rows above and below have one under every strap.
The SRAMs' grid has a halo of 2 um east-west and 4 um north-south, and the router's grid generator drops a via stack
that would cross into the halo, so the rail's current runs along Metal1 to the next row's stack.

Trial
-----

A layout with the north-south halo cut to 3 um (the flow of ``6780322`` otherwise) put the stacks back on that rail,
but it changed much else:

- the clock tree came out with other buffer families (CTS-0934 and CTS-0946 in the log) and an insertion delay of
  2.1 to 2.2 ns, against 1.37 to 1.59 ns;
- the route stage read setup +0.41 ns and fast-corner hold 33 ps;
- in the sign-off run's power check, the final netlist failed the workload bench: 37 estimate mismatches from cycle
  5,857 on, small errors in Kalman values. The SRAM clock polarity was checked and was right; the cause was not
  traced further.

The trial was dropped, and the layout keeps the 4 um halo. The drop passes (1.54% on the layout of ``6780322``) with
0.8 mV in hand, which is listed as a thin margin. Why the trial's netlist computed wrong values was not found: the
flow that made it differs from the committed one only in the halo, so it is listed as an open weakness of the flow.
The committed layout's final netlist passes the workload bench, the gate-level bench runs and equivalence with the
RTL in every whole run so far.

Fix
---

The rail check (``make check-rails``) follows every Metal1 rail of VDD and VSS under each TopMetal1 strap of the same
net and lists the crossings without a via stack. On the layout of ``6072451`` it lists exactly one rail::

    no stack: VSS y 1039.50 x 24.96-2247.36: 26 of 37 crossings without a stack, 1622.40 um without a stack
    check_rails: FAIL, 1 of 400 rails lack a stack at 26 crossings

The rail lies 4.38 um above the north edges of ``u_lin_2`` and ``u_noise_2``, the first rail in both openings (not
along ``u_lin_1``, as first written above). The SRAM grid's halo was 4 um north and south, as wide as the rows' cut,
and the grid generator drops every core stack that enters it. A stack's TopMetal1 pad reaches 0.63 um past its rail,
so each stack on this rail came 0.25 um into the halo and none was kept over either macro.

The SRAM grid's halo is now 3 um north and south, 1 um inside the rows' cut. Rails stay at least 4 um from a macro,
so a pad ends at least 0.37 um outside the halo. On the floorplan of the same outline the DEF gains only the 26
missing stacks, and nothing else moves. The new outline had the same fault on the VDD rail above ``u_lin_3`` and
``u_noise_3`` before the change.

==============================  ========  =====  =========  ======================  ==========================
Layout                          Halo N/S  Rails  Crossings  Rails without a stack   Crossings without a stack
==============================  ========  =====  =========  ======================  ==========================
``6072451``, routed             4 um      400    6,220      1 (VSS y 1039.50)       26
``6072451`` outline, floorplan  3 um      400    6,220      0                       0
New outline, floorplan          4 um      394    5,990      1 (VDD y 771.12)        26
New outline, floorplan          3 um      394    5,990      0                       0
==============================  ========  =====  =========  ======================  ==========================

The halo trial's bench failure, which kept the 3 um halo out of the flow, was traced to the SRAM clock balance and
is fixed there (SRAM clocks behind capture gates, run record of that name). The drop per rail on the new layout is
in the outline run record.
