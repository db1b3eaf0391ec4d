# Clock trim on the routed layout, on sign-off's parasitics of each corner (flow/clock_trim.tcl).
# The first round aims related sinks at 100 ps and an SRAM and its registers at 70 ps at both
# corners, against our bounds of 200 and 150 ps, since pads land within a few tens of ps of the
# delay asked for and routing moves the tree's nets a little; later rounds add pads to the tree as
# it stands, only where a pair is over 120 or 100 ps. A pair left at 140 to 190 ps needs less than
# the smallest pad (56 ps) to reach 140, so the later rounds aim at 120. Hold is repaired to 70 ps
# on these parasitics, since they are sign-off's own and the bound at the fast corner is 60 ps.

set out $::env(FLOW_OUT)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source flow/reserves.tcl
source flow/clock_trim.tcl

set trim_rounds 4
set trim_related {0.10 0.10}
set trim_macro {0.07 0.07}
set trim_related_added {0.12 0.12}
set trim_macro_added {0.10 0.10}
set trim_hold_margin 0.07
trim_clock_tree
