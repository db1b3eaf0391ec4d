# Spare-cell groups for metal-only changes, placed once the logic has its places

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_reach 100.0
set spare_kinds {
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    inv sg13g2_inv_1
    buf sg13g2_buf_1
    mux2 sg13g2_mux2_1
    flop sg13g2_dfrbp_1
}
# The ECO at the east outputs gates estimate-valid with the frame fault flag.
set eco_kinds {
    and2 sg13g2_and2_1
    nor2b sg13g2_nor2b_1
    nand2 sg13g2_nand2_1
    inv sg13g2_inv_1
    buf sg13g2_buf_2
}

proc spare_microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc spare_box {box} {
    list [spare_microns [$box xMin]] [spare_microns [$box yMin]] [spare_microns [$box xMax]] [spare_microns [$box yMax]]
}

# Macros with their keep-outs, and the blockages (openings and edge alleys)
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [spare_box [$inst getBBox]] x1 y1 x2 y2
        lappend macro_boxes [list [expr {$x1 - 2.0}] [expr {$y1 - 4.0}] [expr {$x2 + 2.0}] [expr {$y2 + 4.0}]]
    }
}
set obstacles $macro_boxes
foreach blockage [$block getBlockages] {
    lappend obstacles [spare_box [$blockage getBBox]]
}

proc spare_blocked {x y} {
    global obstacles
    foreach box $obstacles {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

lassign [spare_box [$block getCoreArea]] core_left core_bottom core_right core_top
set middle [expr {($core_left + $core_right) / 2}]

# Channels: the gaps of more than 10 um between the macros of a wall, and below its lowest macro
set bands {}
foreach side {west east} {
    set wall {}
    foreach box $macro_boxes {
        if {([lindex $box 0] < $middle) == ($side eq "west")} {
            lappend wall $box
        }
    }
    set wall [lsort -real -decreasing -index 1 $wall]
    foreach upper [lrange $wall 0 end-1] lower [lrange $wall 1 end] {
        lappend bands [list [expr {max([lindex $upper 0], [lindex $lower 0])}] [lindex $lower 3] \
            [expr {min([lindex $upper 2], [lindex $lower 2])}] [lindex $upper 1]]
    }
    set lowest [lindex $wall end]
    lappend bands [list [lindex $lowest 0] $core_bottom [lindex $lowest 2] [lindex $lowest 1]]
}

# Sites along the middle of each channel, which are too thin for the grid below. A channel's rows
# run on to the core's edge, past the macros.
set sites {}
foreach band $bands {
    lassign $band x1 y1 x2 y2
    if {$x1 < $middle} {
        set x1 $core_left
    } else {
        set x2 $core_right
    }
    if {$y2 - $y1 < 10.0} continue
    set half [expr {($y2 - $y1) / 2}]
    set step [expr {2 * sqrt($spare_reach * $spare_reach - $half * $half) - 30.0}]
    set count [expr {int(ceil(($x2 - $x1) / $step))}]
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {$x1 + ($x2 - $x1) * ($index + 0.5) / $count}]
        set y [expr {$y1 + $half}]
        if {![spare_blocked $x $y]} {
            lappend sites [list $x $y]
        }
    }
}
lappend obstacles {*}$bands

# Sites over the spine: a staggered grid whose points lie at most 86 um from any place. A point
# on a macro moves to the macro's spine side.
set radius 86.0
set column_step [expr {sqrt(3.0) * $radius}]
set row_step [expr {1.5 * $radius}]
set row 0
for {set y [expr {$core_bottom + $radius / 2}]} {$y < $core_top} {set y [expr {$y + $row_step}]} {
    set shift [expr {$row % 2 ? $column_step / 2 : 0.0}]
    for {set x [expr {$core_left + $shift}]} {$x < $core_right + $column_step / 2} {set x [expr {$x + $column_step}]} {
        set site_x [expr {min(max($x, $core_left + 2.0), $core_right - 15.0)}]
        foreach box $macro_boxes {
            lassign $box x1 y1 x2 y2
            if {$site_x >= $x1 && $site_x <= $x2 && $y >= $y1 && $y <= $y2} {
                set site_x [expr {$x1 < $middle ? $x2 + 2.0 : $x1 - 15.0}]
            }
        }
        set near 0
        foreach site $sites {
            if {hypot([lindex $site 0] - $site_x, [lindex $site 1] - $y) < 50.0} {
                set near 1
            }
        }
        if {!$near && ![spare_blocked $site_x $y]} {
            lappend sites [list $site_x $y]
        }
    }
    incr row
}

# Cells that no site reaches within 90 um (the rest of the 100 um is left for legalization) get
# sites of their own, one for each cluster of such cells, which mends the corners that the grid
# misses beside the macros.
set functional {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lappend functional $inst
    }
}
set uncovered {}
foreach inst $functional {
    lassign [spare_box [$inst getBBox]] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set covered 0
    foreach site $sites {
        if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= 90.0} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        lappend uncovered [list $x $y]
    }
}
while {[llength $uncovered]} {
    set site [lindex $uncovered 0]
    lappend sites $site
    set uncovered [lmap point $uncovered {
        expr {hypot([lindex $point 0] - [lindex $site 0], [lindex $point 1] - [lindex $site 1]) <= 80.0 ? [continue] : $point}
    }]
}

# One group: each kind once, its inputs on tie cells of at most six pins each (the library's
# fanout limit is eight). The flop's clock goes on clk, so that the tree takes it as a sink; its
# data and reset are tied low.
proc spare_group {name x y kinds clock} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set db [ord::get_db]
    set cells {}
    set pins {}
    set offset 0.0
    foreach {kind master_name} $kinds {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master "${name}_$kind"]
        $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [spare_microns [$master getWidth]]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] eq "CLK"} {
                [$inst findITerm CLK] connect $clock
            } else {
                lappend pins [$inst findITerm [$mterm getName]]
            }
        }
        lappend cells $inst
    }
    set tie_master [$db findMaster sg13g2_tielo]
    set tie_index 0
    for {set first 0} {$first < [llength $pins]} {incr first 6} {
        set tie [odb::dbInst_create $block $tie_master "${name}_tie$tie_index"]
        $tie setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
        $tie setPlacementStatus PLACED
        set offset [expr {$offset + [spare_microns [$tie_master getWidth]]}]
        set net [odb::dbNet_create $block "${name}_tie${tie_index}_net"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $pins $first [expr {$first + 5}]] {
            $iterm connect $net
        }
        lappend cells $tie
        incr tie_index
    }
    return $cells
}

set clock [[$block findBTerm clk] getNet]
set spares {}
set groups 0
foreach site $sites {
    lassign $site x y
    lappend spares {*}[spare_group "spare_$groups" $x $y $spare_kinds $clock]
    incr groups
}

# A group beside the two output registers that the ECO will join, west of them in the opening
set eco_x $core_right
set eco_y 0.0
foreach port {m_axis_tdata[0] m_axis_tuser[0]} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [spare_box [[$iterm getInst] getBBox]] x1 y1 x2 y2
            set eco_x [expr {min($eco_x, $x1)}]
            set eco_y $y1
        }
    }
}
lappend spares {*}[spare_group spare_eco [expr {$eco_x - 12.0}] $eco_y $eco_kinds $clock]
incr groups

# Logic spares and their ties are kept from repair and removal. The flops stay free, since the
# tree builder stops at a flop under dont_touch.
set logic 0
foreach inst $spares {
    if {[[$inst getMaster] getName] ne "sg13g2_dfrbp_1"} {
        $inst setDoNotTouch 1
    }
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        incr logic
    }
}
global_connect
puts [format "spares: %d groups, %d spare cells (%.2f%% of %d functional cells) and %d ties" \
    $groups $logic [expr {100.0 * $logic / [llength $functional]}] [llength $functional] [expr {[llength $spares] - $logic}]]

# Every functional cell within reach of a group, once the groups are legalized
proc spare_coverage {} {
    global functional spares spare_reach
    set centres {}
    foreach inst $spares {
        if {[string match *_nand2 [$inst getName]]} {
            lassign [spare_box [$inst getBBox]] x1 y1 x2 y2
            lappend centres [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        }
    }
    set worst 0.0
    set worst_cell ""
    foreach inst $functional {
        lassign [spare_box [$inst getBBox]] x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        set nearest 1e9
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [$inst getName]
        }
    }
    puts [format "spares: farthest cell %s is %.1f um from a group" $worst_cell $worst]
    if {$worst > $spare_reach} {
        error "spares: $worst_cell lies [format %.1f $worst] um from the nearest group, over $spare_reach um"
    }
}
