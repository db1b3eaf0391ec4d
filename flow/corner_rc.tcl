# Estimates on sign-off's parasitic corners: the platform's wire values with each corner's
# capacitance factor (1.12 at the slow corner, 0.88 at the fast), and every via at the technology
# LEF's resistance, where the platform's script sets a tenth of it

set corner_factors {slow 1.12 fast 0.88}

set channel [open $platform/setRC.tcl]
set wire_lines [split [read $channel] \n]
close $channel
foreach corner $corners {
    set factor [dict get $corner_factors $corner]
    set seen 0
    foreach line $wire_lines {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
            set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $factor}]
            incr seen
        } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
            set_wire_rc -corner $corner -$kind -resistance $res -capacitance [expr {$cap * $factor}]
            incr seen
        }
    }
    if {$seen < 7} {
        error "corner_rc: $platform/setRC.tcl gave $seen wire values, not the 7 expected"
    }
}

set channel [open $platform/lef/sg13g2_tech.lef]
set layer ""
set is_cut 0
set cuts {}
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
        set layer $name
        set is_cut 0
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
        set is_cut 1
    } elseif {$layer ne "" && $is_cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set cuts $layer $ohms
    } elseif {$layer ne "" && $line eq "END $layer"} {
        set layer ""
    }
}
close $channel
foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![dict exists $cuts $via]} {
        error "corner_rc: no resistance for $via in the technology LEF"
    }
    foreach corner $corners {
        set_layer_rc -corner $corner -via $via -resistance [expr {[dict get $cuts $via] / 1000.0}]
    }
}
