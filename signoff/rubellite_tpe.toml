# Sign-off configuration of Rubellite-TPE (flat block). The locked limits come from the specification.
include = ["signoff/rubellite_tpe.limits.toml", "signoff/rubellite_tpe.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/rubellite_tpe.v"
def = "build/flow/final/rubellite_tpe.def"
gds = "build/flow/final/rubellite_tpe.gds"
