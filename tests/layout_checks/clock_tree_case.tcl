# A plain clock tree on a placed DEF (CASE_DEF in, CASE_OUT/cts.def out), so that the skew check
# has a built tree to read before the flow has one. No macro balancing and no repair after it.

source [file join [file dirname [info script]] .. .. scripts layout_views.tcl]

read_layout CASE_DEF
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
    read_liberty -corner slow [macro_view lib ${master}_slow_1p08V_125C.lib]
    read_liberty -corner fast [macro_view lib ${master}_fast_1p32V_m55C.lib]
}
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_enable -dont_use_dummy_load
repair_clock_nets
detailed_placement
write_def $::env(CASE_OUT)/cts.def
