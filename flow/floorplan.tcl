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

# The outline is fixed at RTL freeze: the frozen RTL's 797,251 um2 of cells (every register a scan
# flop) at the starting utilization of 56%, plus the macros, rounded to rows and sites, in a 3:2 die
# with the long side east-west. The margin between die and core leaves room for the pins' vias. A
# later RTL change keeps this outline, so the utilization then reads what that RTL gives.
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set core_width 2229.60
set core_height 1485.54
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]

# Tracks on the cells' grid: 0.48 um across vertical layers, 0.42 um across horizontal ones
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macro walls, listed from north to south and placed on the horizontal track grid. Each macro has
# its pins on its bottom edge, so R0 faces them south and MX north. Pairs face each other across a
# channel, and back-to-back macros are separated only by a keep-out.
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

# Cells that belong in a macro's channel: its input and capture registers, the clock gates and
# tie cells of these, and the tie cells on the macro's own inputs
proc channel_cells {wrapper} {
    set cells {}
    foreach iterm [[find_macro $wrapper] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            set pin [[$other getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal] && $pin eq "D"} {
                lappend cells $inst
            } elseif {[$iterm isInputSignal] && ([string match sg13g2_tie* $master] || $pin in {Q Q_N})} {
                lappend cells $inst
            }
        }
    }

    # Logic that feeds only these registers comes along too, such as the hold multiplexers of
    # registers with an enable, so that a shared bus enters the channel once.
    set cells [lsort -unique $cells]
    for {set depth 0} {$depth < 3} {incr depth} {
        set inside [dict create]
        foreach inst $cells {
            dict set inside $inst 1
        }
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
                set driver ""
                set local 1
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    } elseif {![dict exists $inside [$other getInst]]} {
                        set local 0
                    }
                }
                if {$driver eq "" || !$local || [llength [$net getBTerms]] > 0} continue
                set master [$driver getMaster]
                if {![$master isBlock] && [$master findMTerm CLK] eq "NULL" && ![dict exists $inside $driver]} {
                    lappend cells $driver
                    dict set inside $driver 1
                }
            }
        }
    }

    # The registers' own tie cells and clock gates come along.
    foreach flop [lsort -unique $cells] {
        foreach iterm [$flop getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            foreach other [$net getITerms] {
                set master [[[$other getInst] getMaster] getName]
                if {[$other isOutputSignal] && ([string match sg13g2_tie* $master] || [string match sg13g2_slgcp* $master])} {
                    lappend cells [$other getInst]
                }
            }
        }
    }
    return [lsort -unique $cells]
}

proc scan_area {cells} {
    global scan_equivalent
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[dict exists $scan_equivalent [$master getName]]} {
            set master [[ord::get_db] findMaster [dict get $scan_equivalent [$master getName]]]
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Heights between the macros. The back-to-back gap between L1 and L2 (N1 and N2) is widened into
# an opening that carries the sample stream in on the west and the estimates out on the east.
# The map channels are sized by the wires through their mouths rather than by their cells: every
# map bus and read bit passes there. The state and queue channels get what keeps their cells
# under about 50% after placement, and the map channels share the rest. The lower pair (L2/L3,
# N2/N3) gets 10 um more, because about 40% more nets cross its mouths (210 to 250 against 150
# to 175), the noise and queue logic of the spine lying south of the opening.
set back_gap 2.0
set opening 24.0
set state_channel 44.0
set queue_channel 26.0
set wall_height 0.0
foreach wrapper $west_wall {
    set wall_height [expr {$wall_height + [microns [[[find_macro $wrapper] getMaster] getHeight]]}]
}
set map_channels [expr {$core_height - $wall_height - $opening - 2 * $back_gap - $state_channel - $queue_channel}]
set lower_map_extra 10.0
set upper_map_channel [expr {($map_channels - $lower_map_extra) / 2}]
set lower_map_channel [expr {($map_channels + $lower_map_extra) / 2}]
set gaps [list $upper_map_channel $opening $lower_map_channel $back_gap $state_channel $back_gap $queue_channel]
puts [format "floorplan: macro wall %.2f um high; channels of %.1f, %.1f, %.1f and %.1f um; opening %.1f um" \
    $wall_height [lindex $gaps 0] [lindex $gaps 2] [lindex $gaps 4] [lindex $gaps 6] $opening]
foreach {channel back} $gaps {
    if {$channel < 20.0} {
        error "floorplan: a channel of [format %.1f $channel] um is too narrow for its registers"
    }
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
        set top [expr {$bottom - [lindex $gaps $index]}]
        if {$index == 1} {
            set ${side}_opening [list [expr {$y - $opening}] $y]
        }
    }
}

# Keep-outs: rows stop 4 um short of a macro's north and south edges, which leaves room for
# pin access, and 2 um short of its east and west edges. The narrow back-to-back gaps keep no rows.
set halo_x 2.0
set halo_y 4.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
            [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
    }
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The openings carry only the two streams' wires, about 70 nets each, so no cell is placed there,
# except at their outer ends. There the ports' buffers stand next to their pins, and on the east
# the estimate-valid and frame-fault output registers too, with room for the spare cells of the
# metal-only ECO that will gate one with the other.
set pocket 100.0
set eco_width 40.0
set eco_right $core_right
set eco_left [expr {$eco_right - $eco_width}]
lassign $west_opening low high
set openings [list [list [expr {$core_left + $pocket}] $low [microns [[[find_macro [lindex $west_wall 1]] getBBox] xMax]] $high]]
lassign $east_opening low high
lappend openings [list [microns [[[find_macro [lindex $east_wall 1]] getBBox] xMin]] $low [expr {$core_right - $pocket}] $high]
foreach box $openings {
    lassign $box left low right high
    odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($high * $dbu)}]
}

# The two registers are the ones that drive estimate bit 0 (valid) and TUSER bit 0 (fault).
lassign $east_opening low high
set region [odb::dbRegion_create $block eco_outputs]
odb::dbBox_create $region [expr {round($eco_left * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round($eco_right * $dbu)}] [expr {round($high * $dbu)}]
set group [odb::dbGroup_create $region eco_outputs]
foreach port {m_axis_tdata[0] m_axis_tuser[0]} {
    set register ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
            set register [$iterm getInst]
        }
    }
    if {$register eq ""} {
        error "floorplan: no register drives $port"
    }
    $group addInst $register
    puts "floorplan: [$register getName] drives $port next to its pin"
}

# Pins: samples through the west opening, estimates through the east one, frame strobe, clock and
# reset on the north edge over the spine, scan ports on the south edge. They stay where release
# 1.1's abstract has them (flow/pins.tcl, written from it by scripts/pins_from_lef.py), because
# the chip's floorplan relies on them.
source flow/pins.tcl

# Synthesis buffered for estimated wires; placement buffers for real ones.
remove_buffers

# One tie cell for each tied pin, next to it, as a shared tie net would span the block
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# A macro's tied pins share tie cells, eight neighbouring pins to a cell (the library's fanout
# limit), which keeps some 400 cells out of each channel.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set tied {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
            set tie [$other getInst]
            set master [[$tie getMaster] getName]
            if {[string match sg13g2_tie* $master] && [llength [$net getITerms]] == 2} {
                lassign [$iterm getAvgXY] found x y
                dict lappend tied $master [list $x $iterm $tie]
            }
        }
    }
    dict for {master pins} $tied {
        set pins [lsort -integer -index 0 $pins]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set group [lrange $pins $first [expr {$first + 7}]]
            set kept [lindex $group 0 2]
            set shared [[lindex $group 0 1] getNet]
            foreach entry [lrange $group 1 end] {
                lassign $entry x iterm tie
                set net [$iterm getNet]
                $iterm disconnect
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                $iterm connect $shared
            }
        }
    }
}

# Logic that reads a channel's capture registers and nothing of another channel's: the per-channel
# bin selection of the map reads, which the RTL writes so that only the chosen bins leave the
# channel. The search stops at registers, macros and a depth of eight cells.
proc read_cone {registers} {
    set cone {}
    set front $registers
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} continue
                foreach reader [$net getITerms] {
                    set cell [$reader getInst]
                    set master [$cell getMaster]
                    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [dict exists $cone $cell]} continue
                    dict set cone $cell 1
                    lappend next $cell
                }
            }
        }
        set front $next
    }
    return [dict keys $cone]
}

# Channel regions: each macro's input and capture registers, their clock gates and tie cells,
# and the bin selection after them stay in the channel that the macro's pins face. The capture
# registers have to, since 6.4 to 6.6 ns of clock-to-output leave no time for a wire to the spine.
# With the input registers and the selection there too, the two macros of a pair share one
# address and data bus through the channel's mouth and send out only the selected bins. The
# placer keeps all other cells out of the channels.
set channels {}
foreach wall [list $west_wall $east_wall] {
    foreach {upper lower} [concat $wall edge] {
        set cells [channel_cells $upper]
        if {$lower ne "edge"} {
            lappend cells {*}[channel_cells $lower]
        }
        set captures {}
        foreach inst $cells {
            foreach wrapper [list $upper $lower] {
                if {$wrapper eq "edge"} continue
                foreach iterm [[find_macro $wrapper] getITerms] {
                    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                    foreach reader [[$iterm getNet] getITerms] {
                        if {[$reader getInst] eq $inst} {
                            lappend captures $inst
                        }
                    }
                }
            }
        }
        dict set channels $upper [list $lower [lsort -unique $cells] [read_cone [lsort -unique $captures]]]
    }
}
foreach {upper entry} $channels {
    lassign $entry lower cells cone
    set others {}
    foreach {other other_entry} $channels {
        if {$other ne $upper} {
            foreach cell [lindex $other_entry 2] {
                dict set others $cell 1
            }
        }
    }
    set selection [lmap cell $cone {expr {[dict exists $others $cell] ? [continue] : $cell}}]
    dict set channels $upper [list $lower [concat $cells $selection] [llength $selection]]
}

# A selection cell that also reads a cell of another channel joins the two channels' data, so it
# stays in the spine. Held in a channel, its input would cross from one channel to the other
# behind the macros, where only the edge margin has vertical tracks.
set home {}
foreach {upper entry} $channels {
    foreach cell [lindex $entry 1] {
        dict set home $cell $upper
    }
}
set joining 0
foreach {upper entry} $channels {
    lassign $entry lower members selected
    set held [lrange $members 0 end-$selected]
    set selection {}
    foreach cell [lrange $members end-[expr {$selected - 1}] end] {
        set foreign 0
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            foreach other [$net getITerms] {
                set driver [$other getInst]
                if {[$other isOutputSignal] && [dict exists $home $driver] && [dict get $home $driver] ne $upper} {
                    set foreign 1
                }
            }
        }
        if {$foreign} {
            incr joining
        } else {
            lappend selection $cell
        }
    }
    if {$selected == 0} {
        set held $members
    }
    dict set channels $upper [list $lower [concat $held $selection] [llength $selection]]
}
puts "floorplan: $joining selection cells read two channels and stay in the spine"

foreach {upper entry} $channels {
    lassign $entry lower members selected
    set upper_box [[find_macro $upper] getBBox]
    set high [expr {[microns [$upper_box yMin]] - $halo_y}]
    set left [microns [$upper_box xMin]]
    set right [microns [$upper_box xMax]]
    if {$lower eq "edge"} {
        set low $core_bottom
    } else {
        set lower_box [[find_macro $lower] getBBox]
        set low [expr {[microns [$lower_box yMax]] + $halo_y}]
        set left [expr {min($left, [microns [$lower_box xMin]])}]
        set right [expr {max($right, [microns [$lower_box xMax]])}]
    }
    set area [scan_area $members]
    set region [odb::dbRegion_create $block "channel_$upper"]
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($high * $dbu)}]
    set group [odb::dbGroup_create $region "channel_$upper"]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: channel below %s holds %d cells (%d of bin selection), %.0f um2 with scan, %.0f%% of its area" \
        $upper [llength $members] $selected $area [expr {100.0 * $area / (($right - $left) * ($high - $low))}]]
}
