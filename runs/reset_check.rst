Four-state reset check
======================

``tests/reset_check/tpe_reset_check_tb.sv`` starts the block from an unknown state in four-state simulation (run by
``tools/reset_check.sh``), holds ``rst_n`` low for 22 cycles, releases it, and lets a strobe start a frame with no
samples and no movers, which ends by the walk timeout with its status beat. From the second edge of reset on, every
cycle must show ``s_axis_tready`` and ``m_axis_tvalid`` known, and ``m_axis_tlast`` and ``m_axis_tuser`` known
whenever ``m_axis_tvalid`` is high.

==================================================  ===========================================
Design                                              Result
==================================================  ===========================================
RTL (COV_WIDTH 16)                                  pass, 1,260 cycles
Placed netlist with scan flops (COV_WIDTH 18)       pass, 1,260 cycles
RTL copy with ``tvalid_q`` left out of reset        fail, 22 cycles with ``m_axis_tvalid`` unknown
Placed netlist copy with ``tvalid_q``'s reset pin   fail, ``m_axis_tvalid`` unknown in reset
tied high
==================================================  ===========================================
