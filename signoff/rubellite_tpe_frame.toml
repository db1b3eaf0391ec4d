# Power of the block in another window of the workload run, for the power record. Only the power
# check is meant to run from this file: signoff run signoff/NAME.toml --only power --out build/signoff/NAME.
include = ["signoff/rubellite_tpe.limits.toml", "signoff/rubellite_tpe.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/rubellite_tpe.v"
def = "build/flow/final/rubellite_tpe.def"
gds = "build/flow/final/rubellite_tpe.gds"

# One whole frame period around the peak: from the fourth frame's strobe to the fifth's (2,400
# cycles), idle time included. The times are those of the power monitor's workload run.
[power]
workload = "test=workload"
from_ns = 101733.4
to_ns = 121732.6
