# Outline, macro walls, keep-outs and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# Cell area at sizing, each flip-flop counted as the scan flop that replaces it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[dict exists $scan_equivalent [$master getName]]} {
        set scan_master [[ord::get_db] findMaster [dict get $scan_equivalent [$master getName]]]
        set area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Core from the utilization target, outline 3:2 with the long side east-west. The margin
# between die and core leaves room for the pins' vias.
set utilization 0.56
set aspect 1.5
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set core_needed [expr {$macro_area + $cell_area / $utilization}]
set linear [expr {2 * $aspect * $margin_y + 2 * $margin_x}]
set die_height [expr {($linear + sqrt($linear * $linear - 4 * $aspect * (4 * $margin_x * $margin_y - $core_needed))) \
    / (2 * $aspect)}]
set core_width [snap [expr {$aspect * $die_height - 2 * $margin_x}] $site_width]
set core_height [snap [expr {$die_height - 2 * $margin_y}] $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

# Tracks on the cells' grid: 0.48 um across vertical layers, 0.42 um across horizontal ones
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macro walls, listed from north to south, on the horizontal track grid. Each macro has its pins on its bottom edge in R0, so
# R0 faces the pins south and MX faces them north. Pairs face each other across a channel, and
# back-to-back macros are separated only by a keep-out.
set west_wall {u_lin_0 u_lin_1 u_lin_2 u_lin_3 u_state_0 u_state_1 u_queue_0}
set east_wall {u_noise_0 u_noise_1 u_noise_2 u_noise_3 u_state_2 u_state_3 u_queue_1}

proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: expected one macro inside $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

# The back-to-back gap between L1 and L2 (N1 and N2) is widened into an opening that
# carries the sample stream in on the west and the estimates out on the east.
set back_gap 4.0
set opening 30.0
set opening_after 1
set wall_height 0.0
foreach wrapper $west_wall {
    set wall_height [expr {$wall_height + [microns [[[find_macro $wrapper] getMaster] getHeight]]}]
}
set channel [expr {($core_height - $wall_height - $opening - 2 * $back_gap) / 4}]
puts [format "floorplan: macro wall %.2f um high, four channels of %.2f um, opening %.2f um" \
    $wall_height $channel $opening]
if {$channel < 30.0} {
    error "floorplan: channels of [format %.1f $channel] um are too narrow for the capture registers"
}

foreach wall [list $west_wall $east_wall] side {west east} {
    set top $core_top
    foreach wrapper $wall index {0 1 2 3 4 5 6} {
        set inst [find_macro $wrapper]
        set width [microns [[$inst getMaster] getWidth]]
        set height [microns [[$inst getMaster] getHeight]]
        set bottom [expr {$top - $height}]
        set y [expr {[snap [expr {$bottom - $core_bottom}] 0.42] + $core_bottom}]
        if {$y + $height > $core_top} {
            set y [expr {$y - 0.42}]
        }
        if {$side eq "west"} {
            set x $core_left
        } else {
            set x [expr {floor(($core_right - $width) / $site_width) * $site_width}]
        }
        set orientation [expr {$index % 2 == 0 ? "R0" : "MX"}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        if {$index % 2 == 0} {
            set top [expr {$bottom - $channel}]
        } elseif {$index == $opening_after} {
            set top [expr {$bottom - $opening}]
            set ${side}_opening [list [expr {$y - $opening}] $y]
        } else {
            set top [expr {$bottom - $back_gap}]
        }
    }
}

# Keep-outs: rows stop 6 um short of a macro's north and south edges, which leaves room for
# pin access, and 2 um short of its east and west edges. The narrow back-to-back gaps keep no rows.
set halo_x 2.0
set halo_y 6.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
            [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
    }
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Pins: samples through the west opening, estimates through the east one, frame strobe,
# clock and reset on the north edge over the spine, scan ports on the south edge
set spine_left $core_left
set spine_right $core_right
foreach wrapper $west_wall {
    set spine_left [expr {max($spine_left, [microns [[[find_macro $wrapper] getBBox] xMax]])}]
}
foreach wrapper $east_wall {
    set spine_right [expr {min($spine_right, [microns [[[find_macro $wrapper] getBBox] xMin]])}]
}
set stream_pins [list s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast s_axis_tready]
set estimate_pins [list m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast m_axis_tready]
set north_pins [list frame_strobe clk rst_n]
set south_pins [list scan_en test_mode scan_in* scan_out*]
set_io_pin_constraint -pin_names [get_ports $stream_pins] \
    -region left:[expr {[lindex $west_opening 0] + 2}]-[expr {[lindex $west_opening 1] - 2}]
set_io_pin_constraint -pin_names [get_ports $estimate_pins] \
    -region right:[expr {[lindex $east_opening 0] + 2}]-[expr {[lindex $east_opening 1] - 2}]
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:$spine_left-$spine_right
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$spine_left-$spine_right
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks

# Synthesis buffered for estimated wires; placement buffers for real ones.
remove_buffers

# One tie cell for each tied pin, next to it, as a shared tie net would span the block
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
