# Via stacks between the Metal1 row rails and the TopMetal1 straps of the same net

source [file join [file dirname [info script]] layout_views.tcl]

set nets {VDD VSS}
set block [read_layout CHECK_DEF]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Cut layers between Metal1 and TopMetal1
set bottom [[$tech findLayer Metal1] getNumber]
set top [[$tech findLayer TopMetal1] getNumber]
set cut_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getNumber] > $bottom && [$layer getNumber] < $top} {
        lappend cut_layers [$layer getName]
    }
}
if {[llength $cut_layers] == 0} {
    error "no cut layer between Metal1 and TopMetal1"
}

# Extent of each cut layer in a via, about its origin
set via_cuts {}
proc cut_extents {via} {
    global via_cuts cut_layers
    set name [$via getName]
    if {[dict exists $via_cuts $name]} {
        return [dict get $via_cuts $name]
    }
    set extents {}
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $cut_layers} continue
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $extents $layer]} {
            lassign [dict get $extents $layer] x1 y1 x2 y2
            set corners [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        }
        dict set extents $layer $corners
    }
    dict set via_cuts $name $extents
    return $extents
}

# Cuts are filed in 10 um squares by their centre
set square [expr {10 * $dbu}]
proc squares {x1 y1 x2 y2} {
    global square
    set keys {}
    for {set column [expr {$x1 / $square}]} {$column <= $x2 / $square} {incr column} {
        for {set row [expr {$y1 / $square}]} {$row <= $y2 / $square} {incr row} {
            lappend keys "$column $row"
        }
    }
    return $keys
}

# Rails, straps and cuts of each net
set rails {}
set straps {}
set cuts {}
foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                lassign [$sbox getViaXY] x y
                dict for {layer extent} [cut_extents $via] {
                    lassign $extent x1 y1 x2 y2
                    set box [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
                    set key "[expr {($x + ($x1 + $x2) / 2) / $square}] [expr {($y + ($y1 + $y2) / 2) / $square}]"
                    dict lappend cuts "$net_name $layer $key" $box
                }
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {$layer eq "Metal1" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list $net_name {*}$box]
            } elseif {$layer eq "TopMetal1"} {
                lappend straps [list $net_name {*}$box]
            }
        }
    }
}
if {[llength $rails] == 0} {
    error "[input_file CHECK_DEF]: no Metal1 followpin rail on $nets"
}
if {[llength $straps] == 0} {
    error "[input_file CHECK_DEF]: no TopMetal1 strap on $nets"
}

# A crossing has its stack when every cut layer has a via whose cuts lie inside it
proc stacked {net_name x1 y1 x2 y2} {
    global cuts cut_layers
    foreach layer $cut_layers {
        set found 0
        foreach key [squares $x1 $y1 $x2 $y2] {
            if {![dict exists $cuts "$net_name $layer $key"]} continue
            foreach box [dict get $cuts "$net_name $layer $key"] {
                lassign $box cut_x1 cut_y1 cut_x2 cut_y2
                if {$cut_x1 >= $x1 && $cut_y1 >= $y1 && $cut_x2 <= $x2 && $cut_y2 <= $y2} {
                    set found 1
                    break
                }
            }
            if {$found} break
        }
        if {!$found} {
            return 0
        }
    }
    return 1
}

# Each rail against the straps of its net. A stretch without a stack runs from the stack before a
# missing one to the stack after it, or to the rail's end where there is none.
set crossings 0
set missing 0
set failed {}
foreach rail [lsort -index 2 -integer [lsort -index 1 -integer $rails]] {
    lassign $rail net_name rail_x1 rail_y1 rail_x2 rail_y2
    set stacks {}
    set gaps {}
    foreach strap $straps {
        lassign $strap strap_net x1 y1 x2 y2
        if {$strap_net ne $net_name || $y1 > $rail_y1 || $y2 < $rail_y2 || $x2 <= $rail_x1 || $x1 >= $rail_x2} continue
        set x1 [expr {max($x1, $rail_x1)}]
        set x2 [expr {min($x2, $rail_x2)}]
        incr crossings
        if {[stacked $net_name $x1 $rail_y1 $x2 $rail_y2]} {
            lappend stacks [expr {($x1 + $x2) / 2}]
        } else {
            lappend gaps [expr {($x1 + $x2) / 2}]
            incr missing
        }
    }
    set y [microns [expr {($rail_y1 + $rail_y2) / 2}]]
    set span [format "%s y %.2f x %.2f-%.2f" $net_name $y [microns $rail_x1] [microns $rail_x2]]
    set total [expr {[llength $stacks] + [llength $gaps]}]
    if {$total == 0} {
        lappend failed [format "%s: no strap crosses it, %.2f um without a stack" $span [microns [expr {$rail_x2 - $rail_x1}]]]
        puts "rail $span: no strap crosses it"
        continue
    }
    if {[llength $gaps] == 0} {
        puts "rail $span: $total of $total crossings stacked"
        continue
    }
    set stacks [lsort -integer $stacks]
    set stretches {}
    foreach gap $gaps {
        set left $rail_x1
        set right $rail_x2
        foreach stack $stacks {
            if {$stack < $gap} {
                set left $stack
            } elseif {$right == $rail_x2} {
                set right $stack
            }
        }
        dict set stretches "$left $right" 1
    }
    set length 0
    set places {}
    foreach stretch [lsort -integer -index 0 [dict keys $stretches]] {
        lassign $stretch left right
        incr length [expr {$right - $left}]
        lappend places [format "%.2f-%.2f" [microns $left] [microns $right]]
    }
    set line [format "%s: %d of %d crossings without a stack, %.2f um without a stack (x %s)" \
        $span [llength $gaps] $total [microns $length] [join $places ", "]]
    lappend failed $line
    puts "rail $line"
}

puts "checked [llength $rails] rails and $crossings crossings with [llength $straps] straps, cut layers $cut_layers"
foreach line $failed {
    puts "no stack: $line"
}
puts [format "check_rails: %s, %d of %d rails lack a stack at %d crossings" \
    [expr {[llength $failed] ? "FAIL" : "pass"}] [llength $failed] [llength $rails] $missing]
if {[llength $failed]} {
    exit 1
}
