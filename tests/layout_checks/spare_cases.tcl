# Spare-group cases for the spare check, built on a placed DEF: CASE_DEF in, CASE_OUT/spares_CASE.def out.
# Groups stand at the cell centroid of each 100 um square and are not legalized, since only the
# spare check reads these layouts.

source [file join [file dirname [info script]] .. .. scripts layout_views.tcl]

set case $::env(CASE)
set block [read_layout CASE_DEF]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {100 * $dbu}]

# Cell centroids by square
set squares {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [physical_only [$inst getMaster]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key "[expr {$x / $pitch}] [expr {$y / $pitch}]"
    if {[dict exists $squares $key]} {
        lassign [dict get $squares $key] count sum_x sum_y
    } else {
        lassign {0 0 0} count sum_x sum_y
    }
    dict set squares $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

# One tie cell, a nand2 and a flop a group, the flop clocked from clk and every other input on the
# tie cell
set clock [[$block findBTerm clk] getNet]
set group 0
set kept 0
foreach key [lsort -dictionary [dict keys $squares]] {
    lassign [dict get $squares $key] count sum_x sum_y
    lassign $key column row
    incr group
    if {$case eq "sparse" && $group % 3 != 0} continue
    if {$case eq "far" && $column >= 10 && $column <= 12 && $row >= 6 && $row <= 8} continue
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare_g${group}_tielo_0"]
    set low [odb::dbNet_create $block "spare_g${group}_low"]
    [$tie findITerm L_LO] connect $low
    set cells [list $tie]
    foreach {kind master} {nand2 sg13g2_nand2_1 dfrbp sg13g2_dfrbp_1} {
        set inst [odb::dbInst_create $block [$db findMaster $master] "spare_g${group}_${kind}_0"]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock
            } elseif {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                $iterm connect $low
            }
        }
        lappend cells $inst
    }
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    incr kept
}

# Faults, each on the first group
set victim [$block findInst spare_g1_nand2_0]
switch $case {
    good - sparse - far {}
    open_input {
        [$victim findITerm B] disconnect
    }
    logic_input {
        [$victim findITerm B] disconnect
        [$victim findITerm B] connect [[$block findBTerm frame_strobe] getNet]
    }
    clock_from_logic {
        set flop [$block findInst spare_g1_dfrbp_0]
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect [[$block findBTerm frame_strobe] getNet]
    }
    output_on_logic {
        set net [odb::dbNet_create $block spare_g1_out]
        [$victim findITerm Y] connect $net
        foreach iterm [[[$block findBTerm frame_strobe] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
                break
            }
        }
    }
    default {
        error "unknown case $case"
    }
}
puts "spare_cases: $case, $kept groups"
write_def $::env(CASE_OUT)/spares_$case.def
