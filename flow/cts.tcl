# Spare cells, clock tree, and timing repair in both modes with the tree built

set block [ord::get_db_block]
set out $::env(FLOW_OUT)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Spare-cell groups
source flow/spares.tcl
detailed_placement
spare_coverage

# The SRAMs leave clk while the tree is built, since the builder would give them a tree of their
# own, clocked well before the registers next to them.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict lappend macro_clocks [$iterm getInst] [[$iterm getMTerm] getName]
        $iterm disconnect
    }
}

# Tree from clk. The library's fanout limit of eight holds for the tree too, and skew is bounded
# so that the registers on port paths stay near the mean arrival.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15

# Each SRAM's clock pins hang on the tree one level above the leaf buffers that clock its input
# registers, through a buffer like those, so that the SRAM sees the latency of the registers
# that drive its inputs and capture its outputs. The parent net with the fewest loads is used,
# which keeps the fanout limit.
proc leaf_driver {register} {
    set net [[$register findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set joined 0
dict for {macro pins} $macro_clocks {
    set leaves {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || $net eq $clock_net} continue
        foreach other [$net getITerms] {
            set register [$other getInst]
            if {[$other isOutputSignal] && [$register findITerm CLK] ne "NULL"} {
                set leaf [leaf_driver $register]
                if {$leaf ne "" && [$leaf findITerm A] ne "NULL"} {
                    dict set leaves $leaf 1
                }
            }
        }
    }
    set best ""
    set best_loads 1000
    foreach leaf [dict keys $leaves] {
        set parent [[$leaf findITerm A] getNet]
        set loads [expr {[llength [$parent getITerms]] - 1}]
        if {$loads < $best_loads} {
            set best $leaf
            set best_loads $loads
        }
    }
    if {$best eq ""} {
        error "cts: no clock buffer drives the input registers of [$macro getName]"
    }
    set name "macro_clock_$joined"
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal]} {
            [$buffer findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            [$buffer findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    foreach pin $pins {
        [$macro findITerm $pin] connect $net
    }
    lassign [[$macro findITerm [lindex $pins 0]] getAvgXY] found x y
    $buffer setLocation $x [expr {$y < [[$macro getBBox] yMin] + 1000 ? $y - 8000 : $y + 4000}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked beside %s, whose parent net has %d loads" [$macro getName] [$best getName] [expr {$best_loads + 1}]]
    incr joined
}
global_connect
detailed_placement

read_modes

# Repair in every mode and corner. Hold into the SRAMs needs a margin (their hold at the slow
# corner is 0.85 to 1.03 ns), so every end gets 0.1 ns.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# Timing in both modes at both corners
set metrics [open $out/metrics.txt w]
foreach scene {slow fast shift_slow shift_fast} {
    puts $metrics [format "setup_wns_ns %s %.3f" $scene [worst_slack -max -scene $scene]]
    puts $metrics [format "setup_tns_ns %s %.3f" $scene [total_negative_slack -max -scene $scene]]
    puts $metrics [format "hold_wns_ns %s %.3f" $scene [worst_slack -min -scene $scene]]
    report_checks -path_delay max -scene $scene -group_path_count 5 -digits 3 > $out/setup_$scene.txt
    report_checks -path_delay min -scene $scene -group_path_count 5 -digits 3 > $out/hold_$scene.txt
}
puts $metrics "instances [llength [$block getInsts]]"
close $metrics
report_clock_skew > $out/clock_skew.txt
