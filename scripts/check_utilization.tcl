# Utilization of the synthesized netlist and of the layout, both over the core outside the macros

source [file join [file dirname [info script]] layout_views.tcl]

# The netlist is read without timing views, so its cells have no Liberty
suppress_message ORD 2011

# Starting utilization, with half a row and half a site of rounding as tolerance. The outline is fixed
# at RTL freeze (core 2229.60 x 1485.54 um), and a later RTL change keeps it, so its cells may fill
# the core less than the frozen RTL's did but never more.
set target 56.0
set tolerance 0.2
set frozen_core {2229.60 1485.54}

# Synthesized netlist, each flip-flop at the size of the scan flop that replaces it
foreach lef [lef_files] {
    read_lef $lef
}
read_verilog [input_file CHECK_NETLIST]
link_design rubellite_tpe
set netlist_block [ord::get_db_block]
set synth_area 0.0
set synth_cells 0
set swapped 0
foreach inst [$netlist_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^sg13g2_(df\w+)$} [$master getName] -> flop]} {
        set scan [[ord::get_db] findMaster sg13g2_s$flop]
        if {$scan ne "NULL"} {
            set master $scan
            incr swapped
        }
    }
    set synth_area [expr {$synth_area + [master_area $master]}]
    incr synth_cells
}
if {$synth_cells == 0} {
    error "[input_file CHECK_NETLIST]: no standard cell"
}

# Layout, in a database of its own beside the netlist's. Fill, decap, taps, antenna diodes and
# spare groups hold no logic, so they are left out of its figure.
set layout_db [odb::dbDatabase_create]
foreach lef [lef_files] {
    odb::read_lef $layout_db $lef
}
set chip [odb::read_def [$layout_db getTech] [input_file CHECK_DEF]]
if {$chip eq "NULL"} {
    error "[input_file CHECK_DEF]: not read"
}
set block [$chip getBlock]
set layout_area 0.0
set layout_cells 0
set left_out 0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        incr macros
        continue
    }
    if {[physical_only $master] || [spare_group $inst] ne ""} {
        incr left_out
        continue
    }
    set layout_area [expr {$layout_area + [master_area $master]}]
    incr layout_cells
}
if {$macros != 14} {
    error "[input_file CHECK_DEF]: $macros macros, 14 expected"
}
set core [$block getCoreArea]
set free_core [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
if {$free_core <= 0} {
    error "[input_file CHECK_DEF]: no core outside the macros"
}

set synth_pct [expr {100.0 * $synth_area / $free_core}]
set layout_pct [expr {100.0 * $layout_area / $free_core}]
set core_size [list [microns [$core dx]] [microns [$core dy]]]
set outline_ok [expr {abs([lindex $core_size 0] - [lindex $frozen_core 0]) < 0.005
                      && abs([lindex $core_size 1] - [lindex $frozen_core 1]) < 0.005}]
set ok [expr {$outline_ok && $synth_pct <= $target + $tolerance}]

puts [format "synthesized   %6d cells (%d flops at scan size) %10.0f um2" $synth_cells $swapped $synth_area]
puts [format "layout        %6d cells (%d physical or spare left out) %10.0f um2" $layout_cells $left_out $layout_area]
puts [format "core outside the macros %.0f um2" $free_core]
puts [format "core %.2f x %.2f um, frozen %.2f x %.2f um" {*}$core_size {*}$frozen_core]
puts [format "check_utilization: %s, synthesized %.2f%% (at most %.1f + %.1f in the frozen outline), layout %.2f%%" \
    [expr {$ok ? "pass" : "FAIL"}] $synth_pct $target $tolerance $layout_pct]
if {!$ok} {
    exit 1
}
