# Placement: global placement, scan stitching, repair and legalization

set block [ord::get_db_block]
set out $::env(FLOW_OUT)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# First pass, for the scan order only
global_placement -density 0.75
scan_stitch

# Timing-driven placement with the chains in place. The placer sizes and buffers nothing here,
# because cells that it adds join no channel region and would land outside the channels.
global_placement -skip_initial_place -timing_driven -routability_driven -density 0.75 \
    -keep_resize_below_overflow 0

source flow/channels.tcl
feed_channels channel_feed

# The channel regions have done their work; repair buffers and legalization may use any row.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# A buffer at every port that switches, so that no outside wire meets logic. The stream ports'
# buffers go to the outer ends of the openings.
buffer_ports
estimate_parasitics -placement
repair_design
# Setup repair keeps the logic's structure. Rebuilt cones get new cells that join no channel,
# and these landed between the two map channels of a wall, tying them together behind the macros.
repair_timing -setup -skip_remap
detailed_placement

# Repair moves and adds cells with no regard to the channels, so some nets again join two channels.
feed_channels channel_refeed
detailed_placement
optimize_mirroring
detailed_placement

# Legality, constraints and supplies
global_connect
check_placement -verbose
check_setup -verbose
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName]
    }
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Macros: fixed, inside the core, on the manufacturing grid, and clear of each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "place: macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: macro [$inst getName] lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        error "place: macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "place: macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# Every supply pin on its net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# Cell density by region: the spine between the walls, each channel and opening
proc region_density {name x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set left [expr {max([microns [$box xMin]], $x1)}]
        set right [expr {min([microns [$box xMax]], $x2)}]
        set bottom [expr {max([microns [$box yMin]], $y1)}]
        set top [expr {min([microns [$box yMax]], $y2)}]
        if {$right > $left && $top > $bottom} {
            set rows [expr {$rows + ($right - $left) * ($top - $bottom)}]
        }
    }
    set density [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
    puts [format "%-22s %10.0f %10.0f %7.1f%%" $name $cells $rows $density]
    return $density
}

proc macro_box {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
            set box [$inst getBBox]
            return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    error "place: no macro inside $wrapper"
}

set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set regions {}
foreach wall {{u_lin_0 u_lin_1 u_lin_2 u_lin_3 u_state_0 u_state_1 u_queue_0 edge}
              {u_noise_0 u_noise_1 u_noise_2 u_noise_3 u_state_2 u_state_3 u_queue_1 edge}} {
    set boxes [lmap wrapper [lrange $wall 0 end-1] {macro_box $wrapper}]
    set left [lindex [lindex $boxes 0] 0]
    set right [lindex [lindex $boxes 0] 2]
    lappend boxes [list $left [lindex $core_box 1] $right [lindex $core_box 1]]
    foreach upper [lrange $boxes 0 end-1] lower [lrange $boxes 1 end] \
        above [lrange $wall 0 end-1] below [lrange $wall 1 end] {
        if {[lindex $upper 1] - [lindex $lower 3] > 10.0} {
            lappend regions "${above}/${below}" [list $left [lindex $lower 3] $right [lindex $upper 1]]
        }
    }
}
set spine_left [lindex [macro_box u_lin_0] 2]
set spine_right [lindex [macro_box u_noise_0] 0]
lappend regions spine [list $spine_left [lindex $core_box 1] $spine_right [lindex $core_box 3]]

puts "region                  cells um2    rows um2  density"
set densities {}
foreach {name box} $regions {
    dict set densities $name [region_density $name {*}$box]
}

# Utilization as the floorplan defines it: cells over the core outside the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# Timing at the slow corner, and hold at the fast one
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -corner slow -fields {slew capacitance fanout} -digits 3 > $out/setup_paths.txt
# The update loop: state read into the Kalman lane, through the lane, and back to the state macros
set state [get_cells u_state_*]
set lane [get_cells u_kalman_lane.*]
report_checks -path_delay max -corner slow -from $state -to $lane -group_path_count 3 -digits 3 > $out/loop_paths.txt
report_checks -path_delay max -corner slow -from $lane -to $lane -group_path_count 3 -digits 3 >> $out/loop_paths.txt
report_checks -path_delay max -corner slow -from $lane -to $state -group_path_count 3 -digits 3 >> $out/loop_paths.txt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 3 > $out/hold_paths.txt
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold [worst_slack -min -corner fast]

set metrics [open $out/metrics.txt w]
puts $metrics [format "setup_wns_ns %.3f" $wns]
puts $metrics [format "setup_tns_ns %.3f" $tns]
puts $metrics [format "hold_wns_ns %.3f" $hold]
puts $metrics [format "cell_area_um2 %.0f" $cell_area]
puts $metrics [format "utilization_pct %.2f" $utilization]
puts $metrics "instances [llength [$block getInsts]]"
dict for {name density} $densities {
    puts $metrics [format "density %s %.1f" $name $density]
}
close $metrics
