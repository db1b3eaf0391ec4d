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
source flow/channels.tcl
set tree_options {}
if {$::env(FLOW_CLOCK_TREE_BUF) ne "none"} {
    set tree_options [list -tree_buf $::env(FLOW_CLOCK_TREE_BUF)]
}
if {$::env(FLOW_CLOCK_TREE) eq "builder"} {
    clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 {*}$tree_options

    # A leaf that held the capture gates of N0/N1 and N2 ran 3.9 mm of wire around the wall.
    clock_channels
} elseif {$::env(FLOW_CLOCK_TREE) eq "regions"} {
    # Trial: our own top with one tree a region and a tree a clock gate, offsets padded out
    source flow/clock_balance.tcl
    source flow/clock_top.tcl
    set region_nets [build_clock_top]
    set tree_nets [lmap net [concat [gated_clock_nets] $region_nets] {$net getName}]
    clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 8 -max_skew 0.15 -tree_buf sg13g2_buf_8 -no_tree_balance
    balance_clock_units
    detailed_placement
} else {
    error "cts: FLOW_CLOCK_TREE $::env(FLOW_CLOCK_TREE) is neither builder nor regions"
}

# Each SRAM's clock pins hang on the tree through a buffer of their own, which stands beside the
# tree buffer that drives it, so that the tree net gains one short load and the long wire to
# the SRAM is driven by the new buffer. The first tap is the parent of a leaf buffer that clocks
# the SRAM's input registers, and the balance below moves it to the tap whose arrival suits.
source flow/clock_balance.tcl
set macro_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

proc first_tap {macro} {
    # Most of an SRAM's input registers sit behind clock gates, and the parents of the few free-running
    # ones can be full, so a tap further up the same branch serves where the parent has no room.
    for {set up 1} {$up <= 4} {incr up} {
        foreach register [macro_registers $macro] {
            set net [[[[ord::get_db_block] findInst $register] findITerm CLK] getNet]
            for {set hop 0} {$hop < $up && $net ne "NULL"} {incr hop} {
                set input [[[net_driver $net] getInst] findITerm A]
                set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            }
            if {$net ne "NULL" && [llength [$net getITerms]] <= 8 && [free_running $net]} {
                return $net
            }
        }
    }
    error "cts: no tap for the clock of [$macro getName]"
}

set macro_buffers {}
set joined 0
dict for {macro pins} $macro_clocks {
    set name "macro_clock_$joined"
    set buffer [odb::dbInst_create $block $macro_buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach pin $pins {
        [$macro findITerm $pin] connect $net
    }
    set tap [first_tap $macro]
    [$buffer findITerm A] connect $tap
    place_beside $buffer [[net_driver $tap] getInst]
    dict set macro_buffers $buffer $macro
    incr joined
}
global_connect

read_modes
estimate_parasitics -placement
balance_macro_clocks $macro_buffers
detailed_placement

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
