Clock tree: SRAM clocks and the gated branches
==============================================

The project's clock check (``make check-clock-skew``) failed on the routed layout of ``f516ad4``. It holds
two bounds of our own: 200 ps between any two registers or SRAM clock pins that share a data path, and
150 ps between an SRAM's clock pins and the registers that drive its inputs and capture its read data.
On the sign-off run's extracted wires (slow corner, no derates) it read::

    slow related sinks: worst 0.253 ns (0.200), u_state_1.write_data_q[31]$_DFF_P_/CLK early to u_state_1.u_macro/B_CLK
    slow macros against their registers: worst +0.253 ns (0.150), u_state_1.u_macro/B_CLK against u_state_1.write_data_q[31]$_DFF_P_

Two causes were found, one for each bound.

SRAM clocks
-----------

The SRAMs leave the clock while the tree is built, and each was then hung, through a copy of a leaf
buffer, on the parent net of a leaf that clocks its input registers. The copy stood at the SRAM's clock
pin, so the parent net gained a load several hundred microns away. For ``u_state_1`` and ``u_state_0``
that parent was a ``sg13g2_buf_2`` (``clkbuf_9_41__f_clk``) which the tree builder had sized for two
loads and which then drove four: 0.20 ns of slew and 0.27 ns of delay, so both SRAMs and the registers
on that branch came out 0.25 ns late.

Now each SRAM gets its own ``sg13g2_buf_8`` that stands beside the tree buffer it hangs on, so the tree
net gains one short load and the long wire to the SRAM is driven by the new buffer. The balance step
(``flow/clock_balance.tcl``) then measures, on the placement estimate at the slow corner, where the
SRAM's clock pins fall in the range of its registers' arrivals, and moves the buffer to the tree net
that puts them in the middle, up to six rounds. Every SRAM ended within 43 ps of the middle.

Gated branches
--------------

With the SRAMs fixed, the related bound still missed by 1 ps. The late registers were the read-capture
registers of ``u_lin_2`` and ``u_lin_3`` (up to 1.563 ns against a mean of 1.393 ns), behind their
capture gates, whose branches start from a ``sg13g2_inv_2`` and run four levels. On the placement
estimate they had matched the rest of the tree. 72% of the clock wire is routed on Metal4 and Metal5
(82 and 101 mm of 254 mm), whose resistance is a quarter of the platform's clock-wire figure,
so the long upper nets of the main tree came out about 0.19 ns faster than the tree builder had them,
while the short gated branches, whose delay is mostly their cells', did not.

We tried three ways to correct it:

- A clock-wire estimate from the Metal4 and Metal5 values, given to the tree builder. The router's
  estimate does not take it (its arrivals did not move by a picosecond), so it was dropped.
- Evening out the tree on the global routes, before the repairs. The estimated skew went from 265 to
  264 ps, and the routed related skew was 198 ps, so it was dropped.
- Evening out the routed tree on extracted wires, which reroutes the nets that it changes. This is kept.

The router's tree repair was tried in three settings on one routed database (slow corner for skew,
flow's own extraction):

=============================================  ========  ========  ========  =========  =========
Setting                                        All       Related   SRAM      Hold slow  Hold fast
=============================================  ========  ========  ========  =========  =========
routed, before the repair                      267 ps    198 ps    -108 ps   63 ps      57 ps
skew 0.12 ns, slack, four rounds and more      196 ps    174 ps    -129 ps   102 ps     26 ps
skew 0.15 ns, judged by failing slack          187 ps    168 ps    -132 ps   99 ps      72 ps
skew 0.10 ns, timing not looked at             200 ps    182 ps    -116 ps   77 ps      79 ps
=============================================  ========  ========  ========  =========  =========

The first setting lost 31 ps of fast-corner hold, and the third kept the most skew, so the route stage
uses the second. A round is kept only if the total of failing slack does not grow.

Result
------

The route stage of the work tree, checked on its own extracted SPEF (``make check-clock-skew``, which
now reads ``build/flow/final/rubellite_tpe.spef``):

=================================  ================  ================  ================
Figure (slow corner)               ``f516ad4``       SRAM balance      and tree repair
=================================  ================  ================  ================
Insertion delay                    1.40 to 1.72 ns   1.29 to 1.56 ns   1.37 to 1.59 ns
Skew over all sinks                320 ps            271 ps            223 ps
Related sinks (200 ps)             253 ps            201 ps            162 ps
SRAM against its registers (150)   +253 ps           +110 ps           +124 ps
Fast corner: related, SRAM         131, -108 ps      108, -78 ps       141, +117 ps
Routed hold, slow and fast         84, 51 ps (*)     60, 56 ps         62, 69 ps
Routed setup, slow                 +0.540 ns (*)     +0.604 ns         +0.565 ns
=================================  ================  ================  ================

The first column reads the sign-off run's SPEF of ``f516ad4`` (*: slack from that sign-off run), the
others the route stage's own extraction and timing. The whole sign-off run on the new layout is recorded
in ``signoff_first.rst``.

What is left: the SRAM bound passes by 26 ps and the related bound by 38 ps at the slow corner. The
global route still reports edges over its adjusted capacity (all with free tracks), as before.
