# Global route, antenna repair, decap, detailed route and fill cells

set block [ord::get_db_block]
set out $::env(FLOW_OUT)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

source flow/reserves.tcl

# Input pins whose loads lie far off get an antenna diode beside the first such load. The long
# wire from the pin charges the loads' gates, and on Metal5 the router has no higher layer to
# bridge to, while the global router's repair leaves nets of a port alone.
set dbu [$block getDbUnitsPerMicron]
set diodes 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$port getFirstPinLocation] found port_x port_y
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isInputSignal] && abs($x - $port_x) + abs($y - $port_y) > 200 * $dbu} {
            set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] "port_diode_$diodes"]
            $diode setLocation {*}[[$iterm getInst] getLocation]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr diodes
            break
        }
    }
}
puts "route: $diodes antenna diodes beside far loads of input pins"
global_connect
detailed_placement

# Global route. Overflow that is left stays in the log and the congestion report.
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
repair_antennas sg13g2_antennanp -ratio_margin 10

# Timing on the global routes, in both modes. The limits keep a margin for what extraction at the
# slow corner adds to the estimates (its capacitance is 1.12 times the nominal).
estimate_parasitics -global_routing


repair_design -cap_margin 15 -slew_margin 10
repair_timing -setup
# Sign-off's extraction read fast-corner hold about 40 ps below this stage's figure on the last
# layout (+0.023 against +0.066 ns), so hold gets 0.15 ns here.
repair_timing -hold -hold_margin 0.15

# The tree evened out on its global routes. Branches that run into the far ends of the channels
# come out 0.2 to 0.4 ns later than the placement estimate had them. A round that breaks hold is
# taken back, so it comes after hold repair, and hold is repaired again after it.
repair_clock_tree -max_skew 0.15 -rounds 4
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.15
detailed_placement
check_placement -verbose
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
set metrics [open $out/metrics.txt w]
foreach scene {slow fast shift_slow shift_fast} {
    puts $metrics [format "global_route setup_wns_ns %s %.3f" $scene [worst_slack -max -scene $scene]]
    puts $metrics [format "global_route setup_tns_ns %s %.3f" $scene [total_negative_slack -max -scene $scene]]
    puts $metrics [format "global_route hold_wns_ns %s %.3f" $scene [worst_slack -min -scene $scene]]
}

# Decap in the free row space before detailed routing, where it stays clear of the signal wires
# (placed after routing it breaks the Metal1 spacing rule M1.b). Gaps narrower than a decap cell,
# and what a gap leaves beside one, get plain fill.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
proc placed_area {patterns} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
                break
            }
        }
    }
    return $area
}
filler_placement -prefix FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Detailed route, with its own antenna cure
detailed_route -output_drc $out/route_drc.rpt

