# A fault for the views check: the fast timing model written in a session with both corners loaded,
# each on its own corner's parasitics. The check must fail on it.

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef -corner slow $::env(VIEW_SLOW_SPEF)
read_spef -corner fast $::env(VIEW_FAST_SPEF)
write_timing_model -corner fast -library_name rubellite_tpe_fast $::env(FLOW_OUT)/rubellite_tpe_fast.lib
