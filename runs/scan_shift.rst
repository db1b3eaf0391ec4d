Scan shift simulation
=====================

``tests/scan_shift/tpe_scan_shift_tb.sv`` runs the stitched netlist in scan mode (``test_mode`` and ``scan_en``
high, 40 ns clock) from an unknown start and shifts 4,000 random bits into each of the eight chains
(``tools/scan_shift.sh``). Each chain's length is found from the first known bit at its output, and every later bit
must equal the bit shifted in that many cycles before. An expected length can be given, and is then checked too.

====================================================  ==================================================
Netlist                                               Result
====================================================  ==================================================
Placed netlist of the first placement run             pass: eight chains of 972 flip-flops (7,776 scan
(COV_WIDTH 16)                                        flops), 3,029 bits through each unchanged
Copy with one chain link tied low (chain 3)           fail: chain 3 shows a length of 180 and 1,873 wrong
                                                      bits
====================================================  ==================================================

The first version of the testbench counted its errors across chains, because a variable declared with an initial
value inside a loop of an ``initial`` block is static and starts at that value only once; it reported every chain as
broken on a good netlist. The counters are now set at the top of each pass.
