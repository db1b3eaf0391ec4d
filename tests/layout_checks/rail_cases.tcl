# Power-grid cases for the rail check, built on a DEF with a grid: CASE_DEF in, CASE_OUT/rails_CASE.def out.
# "missing_cut" takes the Via2 array out of one VDD stack in the middle row, "no_straps" every TopMetal1
# shape of both nets, and "no_grid" the whole grid.

source [file join [file dirname [info script]] .. .. scripts layout_views.tcl]

set case $::env(CASE)
set block [read_layout CASE_DEF]

proc cut_layers {sbox} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
        set via [$sbox getTechVia]
    }
    set layers {}
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

switch $case {
    missing_cut {
        set net [$block findNet VDD]
        set rows {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
                    lappend rows [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                }
            }
        }
        set rows [lsort -integer $rows]
        set row [lindex $rows [expr {[llength $rows] / 2}]]
        set victim ""
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [cut_layers $sbox] ne "Via2"} continue
                lassign [$sbox getViaXY] x y
                if {$y == $row && ($victim eq "" || $x < [lindex $victim 1])} {
                    set victim [list $sbox $x $y]
                }
            }
        }
        if {$victim eq ""} {
            error "no Via2 array on the VDD rail at y [microns $row]"
        }
        lassign $victim sbox x y
        odb::dbSBox_destroy $sbox
        puts [format "rail_cases: Via2 array taken out at (%.2f, %.2f) on VDD" [microns $x] [microns $y]]
    }
    no_straps {
        set removed 0
        foreach name {VDD VSS} {
            foreach swire [[$block findNet $name] getSWires] {
                foreach sbox [$swire getWires] {
                    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1"} {
                        odb::dbSBox_destroy $sbox
                        incr removed
                    }
                }
            }
        }
        puts "rail_cases: $removed TopMetal1 shapes taken out"
    }
    no_grid {
        foreach name {VDD VSS} {
            foreach swire [[$block findNet $name] getSWires] {
                odb::dbSWire_destroy $swire
            }
        }
        puts "rail_cases: grid taken out"
    }
    default {
        error "unknown case $case"
    }
}
write_def $::env(CASE_OUT)/rails_$case.def
