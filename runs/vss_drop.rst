VSS drop in the west opening
============================

The worst VSS drop of every whole run sits at the same input buffer of the sample stream, ``input51859`` at
(43.6, 1039.7) um in the west opening (1.52 to 1.67% against 1.6%). The nearest VSS taps stand on the TopMetal1 strap
at x 224.96 um, 470 um to the north and 1,030 um to the south, so this corner is far from any feed point, but the
drop there was higher than its neighbours' by more than distance explains.

Cause
-----

The row at y 1039.5 um (``ROW_274``) runs along the bottom edge of ``u_lin_1``. Its VSS rail has no via stack from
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
