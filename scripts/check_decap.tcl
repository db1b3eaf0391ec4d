# Decap share of the row space that the routed layout leaves free

source [file join [file dirname [info script]] layout_views.tcl]

set minimum 60.0
set block [read_layout CHECK_DEF]

# Rows, less what hard placement blockages and macros cover
set covers {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Covers may overlap each other, so each row counts the union of what lies on it
proc union_area {pieces} {
    set xs {}
    foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        lappend xs $x1 $x2
    }
    set xs [lsort -integer -unique $xs]
    set area 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach piece $pieces {
            lassign $piece x1 y1 x2 y2
            if {$x1 <= $left && $x2 >= $right} {
                lappend spans [list $y1 $y2]
            }
        }
        set height 0
        set top ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y1 y2
            if {$top eq "" || $y1 > $top} {
                incr height [expr {$y2 - $y1}]
                set top $y2
            } elseif {$y2 > $top} {
                incr height [expr {$y2 - $top}]
                set top $y2
            }
        }
        set area [expr {$area + [microns [expr {$right - $left}]] * [microns $height]}]
    }
    return $area
}

set row_area 0.0
set covered 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
    set pieces {}
    foreach cover $covers {
        lassign $cover x1 y1 x2 y2
        set left [expr {max([$box xMin], $x1)}]
        set right [expr {min([$box xMax], $x2)}]
        set bottom [expr {max([$box yMin], $y1)}]
        set top [expr {min([$box yMax], $y2)}]
        if {$right > $left && $top > $bottom} {
            lappend pieces [list $left $bottom $right $top]
        }
    }
    set covered [expr {$covered + [union_area $pieces]}]
}
if {$row_area <= 0} {
    error "[input_file CHECK_DEF]: no rows"
}

# Cells by kind
set logic 0.0
set decap 0.0
set fill 0.0
set counts {logic 0 decap 0 fill 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [master_area $master]
    if {[string match sg13g2_decap_* [$master getName]]} {
        set decap [expr {$decap + $area}]
        dict incr counts decap
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
        set fill [expr {$fill + $area}]
        dict incr counts fill
    } else {
        set logic [expr {$logic + $area}]
        dict incr counts logic
    }
}

set free [expr {$row_area - $covered - $logic}]
if {$free <= 0} {
    error "[input_file CHECK_DEF]: no free row space"
}
set share [expr {100.0 * $decap / $free}]
set filled [expr {$decap + $fill > 0 ? 100.0 * $decap / ($decap + $fill) : 0.0}]
set ok [expr {$share >= $minimum}]

puts [format "rows %.0f um2, %.0f um2 of them blocked or under macros" $row_area $covered]
puts [format "cells other than fill and decap %.0f um2 (%d)" $logic [dict get $counts logic]]
puts [format "free row space %.0f um2: decap %.0f um2 (%d), fill %.0f um2 (%d), empty %.0f um2" \
    $free $decap [dict get $counts decap] $fill [dict get $counts fill] [expr {$free - $decap - $fill}]]
puts [format "check_decap: %s, decap %.1f%% of the free row space (at least %.0f%%), %.1f%% of decap and fill" \
    [expr {$ok ? "pass" : "FAIL"}] $share $minimum $filled]
if {!$ok} {
    exit 1
}
