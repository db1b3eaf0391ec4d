# The kit's extra DRC rules on the block's final GDS, which the block's own configuration leaves out.
# Only the DRC check is meant to run from this file:
#   signoff run signoff/rubellite_tpe_drc.toml --only drc --out build/signoff/drc-extra
include = ["signoff/rubellite_tpe.limits.toml", "signoff/rubellite_tpe.common.toml"]
design = "design.json"
patience = 8

[decks]
extra_rules = true

[files]
synth = "build/flow/synth/rubellite_tpe.v"
def = "build/flow/final/rubellite_tpe.def"
gds = "build/flow/final/rubellite_tpe.gds"
