# Sign-off configuration of Rubellite-TPE (flat block). The locked limits come from the specification.
include = ["signoff/rubellite_tpe.limits.toml", "signoff/rubellite_tpe.common.toml", "signoff/rubellite_tpe.peak.toml"]
design = "design.json"
patience = 4

# The block holds some 100,000 instances with its fill cells. At this size a release run leaves the
# kit's extra rules out, and on one core they take longer than all other checks together.
[decks]
extra_rules = false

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
