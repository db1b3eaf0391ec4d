Placement timing
================

Timing of the placed design at commit ``52f5528`` (run ``place-52f5528``), with scan flops, the
RTL's clock gates, 5% derates early and late, 250 ps setup and 50 ps hold uncertainty, and wire
parasitics estimated from the placement. Clocks are ideal, since no clock tree exists yet. Setup
is read at the slow corner and hold at the fast one.

=========================  ==========
Figure                     Value
=========================  ==========
Setup WNS, slow            +0.711 ns
Setup TNS, slow            0.000 ns
Hold WNS, fast             -0.280 ns
Recovery WNS (reset tree)  +2.876 ns
Setup WNS at global route  +0.724 ns
=========================  ==========

The stage runs ``repair_design`` and ``repair_timing -setup`` after global placement. Before the
setup repair was added (runs ``fp1`` to ``fp4``), the worst paths were the bin selection signals,
which fan out from the lane into both map channels of a wall over unbuffered wires of 0.17 pF::

    0.951 v u_atan_lane.g_stage[8].vector[19]$_DFF_P_/Q   slew 0.868
    2.805 ^ _58680_/Y (sg13g2_nor2_1)                      slew 1.933
    -0.845   slack (VIOLATED)

Worst setup paths
-----------------

The three worst endpoints are all map capture registers, which have what is left of the period
after the macros' 6.7 ns clock-to-output. With the registers held in their channels the wire is
short::

    6.746 ^ u_noise_0.u_macro/A_DOUT[27]
    6.981 ^ rebuffer58281/X (sg13g2_buf_1)
    6.987 ^ u_noise_0.read_data[27]$_DFF_P_/D
    -0.386   library setup time
    0.711   slack (MET)

In ``fp1``, where such a register stood 800 um from its macro, the same kind of path missed by
0.190 ns.

Update loop
-----------

The loop runs from the state macros' capture registers into the Kalman lane, through its
multiply stages, and back to the state macros' write registers. The worst path of each part:

==============================================  =========  ==========================================
Part                                            Slack      Worst path
==============================================  =========  ==========================================
State read to the lane (transport out)          +6.543 ns  ``u_state_1.read_data[0]`` to ``v4[0]``
Inside the lane                                 +0.751 ns  ``k2_10[0]`` to ``dv11[18]``, a multiply
Lane to the state write registers (back)        +4.204 ns  ``x_out[8]`` to ``u_state_0.write_data_q[8]``
==============================================  =========  ==========================================

The transport stages have room to spare, so the 1.1 mm that the plan budgets each way is not what
limits the loop at this stage. The multiply stages inside the lane are the loop's tightest paths,
at 0.75 ns of slack before the clock tree.

Hold
----

Hold is not repaired at placement. The worst hold paths are the macro inputs, as the plan expects
from their 0.85 to 1.03 ns hold window::

    0.131 ^ u_noise_1.data_q[29]$_DFFE_PP_/Q
    0.132 ^ u_noise_1.u_macro/A_DIN[29]
    0.361   library hold time
    -0.280   slack (VIOLATED)

Not checked here: timing with a clock tree and extracted parasitics, and the shift mode, whose
constraints were only checked for completeness (``make early``).
