include = ["signoff/rubellite_tpe.limits.toml", "signoff/rubellite_tpe.common.toml", "signoff/rubellite_tpe.peak.toml"]
design = "design.json"
patience = 4
[files]
synth = "build/flow/synth/rubellite_tpe.v"
def = "build/flow/trim/trim.def"
gds = "build/flow/final/rubellite_tpe.gds"
