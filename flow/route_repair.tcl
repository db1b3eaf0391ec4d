# Repair on the extracted wires. A few nets that detailed routing took round a wall end over the
# capacitance limit although their global routes kept them under it. Fill and decap make room for
# the repair's buffers, and only the nets at new or moved cells are routed again.

set block [ord::get_db_block]
set out $::env(FLOW_OUT)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set locations {}
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
}
global_route -start_incremental
remove_fillers
repair_design -cap_margin 15 -slew_margin 10
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "route repair: [dict size $touched] nets at new or moved cells routed again"
global_route -end_incremental
filler_placement -prefix FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $out/route_drc.rpt
source flow/supply_gaps.tcl
if {[fill_supply_gaps $out/route_drc.rpt]} {
    detailed_route -output_drc $out/route_drc.rpt
}
