# Filled copies of a placed DEF for the decap check: CASE_DEF in, CASE_OUT/filled_CASE.def out.
# "decap" fills with decap cells first and fill cells for the rest, "fill" with fill cells alone.

source [file join [file dirname [info script]] .. .. scripts layout_views.tcl]

set case $::env(CASE)
read_layout CASE_DEF
switch $case {
    decap {
        filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    }
    fill {
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    }
    default {
        error "unknown case $case"
    }
}
write_def $::env(CASE_OUT)/filled_$case.def
