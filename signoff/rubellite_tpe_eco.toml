# Sign-off configuration of the metal-only ECO: estimate-valid gated with the frame's sensor-fault
# flag on the routed block, with the block's limits and settings.
include = ["signoff/rubellite_tpe.limits.toml", "signoff/rubellite_tpe.common.toml", "signoff/rubellite_tpe.peak.toml"]
design = "build/flow/eco-source/design.json"
patience = 4

# The RTL with the ECO's patch, synthesized again, is the reference for equivalence
# The block holds some 100,000 instances with its fill cells. At this size a release run leaves the
# kit's extra rules out, and on one core they take longer than all other checks together.
[decks]
extra_rules = false

[files]
synth = "build/flow/eco-synth/rubellite_tpe.v"
def = "build/flow/eco/rubellite_tpe.def"
gds = "build/flow/eco/rubellite_tpe.gds"

# Only wires and vias on Metal1 to Metal5 may change: the ECO uses spare cells that stand in the
# block already, so the base layers go to the same masks, and the clock tree, ports and pins stay.
[frozen]
start = "build/flow/final/rubellite_tpe.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "metal-only ECO on the frozen layout"

# The ECO's own targets: no cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The abstract and timing models as committed, against the views that make builds from the ECO layout
[[rebuilt]]
committed = "views/*.lef"
built = "build/flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/flow/views/*.lib"

# Faults special to this design
# The bench cases come from the patched model, so the copy under the build folder is made again
[[fault]]
patch = "tests/faults/eco_gate_reverted.patch"
build = "make eco-source"
fails = "bench:run/test=fault_last"
