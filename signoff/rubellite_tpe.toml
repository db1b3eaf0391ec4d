# Sign-off configuration of Rubellite-TPE (flat block). The locked limits come from the specification.
include = ["signoff/rubellite_tpe.limits.toml", "signoff/rubellite_tpe.common.toml", "signoff/rubellite_tpe.peak.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/rubellite_tpe.v"
def = "build/flow/final/rubellite_tpe.def"
gds = "build/flow/final/rubellite_tpe.gds"

# The abstract and timing models as committed, against the views that make builds from the ECO layout
[[rebuilt]]
committed = "views/*.lef"
built = "build/flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/flow/views/*.lib"

# Faults special to this design
[[fault]]
patch = "tests/faults/lost_not_excluded.patch"
fails = "bench:run/test=coast"

[[fault]]
patch = "tests/faults/no_coast_passes.patch"
fails = "bench:run/test=coast"

[[fault]]
patch = "tests/faults/packet_kept_over_reset.patch"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/faults/no_walk_timeout.patch"
fails = "bench:run/test=walk_end"
