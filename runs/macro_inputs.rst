Macro inputs and asynchronous reset
===================================

The plan review found that a register with an asynchronous clear can move an SRAM address or enable inside the
macro's 0.85 to 1.03 ns hold window when reset asserts. ``scripts/check_macro_inputs.py`` traces every input bit of
the 14 macros back through buffers, delay cells and inverters, and fails unless it reaches a tie cell or a register
whose reset and set pins are tied high.

=======================================================  ==========================================
Netlist                                                  Result
=======================================================  ==========================================
Synthesis (COV_WIDTH 18, first synthesis)                14 macros, 4,088 input bits, 0 failed
Placed, with scan flops swapped in                       14 macros, 4,088 input bits, 0 failed
Copy of the synthesis netlist with one address register  fails: ``u_state_0`` ``B_ADDR[7]`` register has
given a reset net                                        ``RESET_B`` on the planted net
=======================================================  ==========================================
