# Clock insertion delay and skew at the slow and fast corners, with the SRAM clock pins held
# against the registers that drive their inputs and capture their read data

source [file join [file dirname [info script]] layout_views.tcl]

# Sinks that share a path stay well inside the 250 ps of setup uncertainty, which stood in for the
# tree before it existed. A macro and its own registers are held tighter still, because their
# paths are the block's tightest (read data after 5.3 to 6.6 ns, input hold of up to 1.03 ns).
set related_limit 0.200
set macro_limit 0.150
set corners {slow fast}

set block [read_layout CHECK_DEF]
define_corners {*}$corners
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
    read_liberty -corner slow [macro_view lib ${master}_slow_1p08V_125C.lib]
    read_liberty -corner fast [macro_view lib ${master}_fast_1p32V_m55C.lib]
}
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? [input_file CHECK_SDC] : "constraints/func.sdc"}]

# Tree delays as built, without the on-chip variation derates
unset_timing_derate

# Parasitics: the layout's own SPEF (one for both corners, or one each), else the placement estimate
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF_SLOW)] && $::env(CHECK_SPEF_SLOW) ne ""} {
    read_spef -corner slow [input_file CHECK_SPEF_SLOW]
    read_spef -corner fast [input_file CHECK_SPEF_FAST]
    set parasitics "SPEF for each corner"
} elseif {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner [input_file CHECK_SPEF]
    }
    set parasitics "one SPEF for both corners"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Sinks: register clock pins, and the macros' A_CLK and B_CLK
set register_pins {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_masters} {
        if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} {
            lappend macro_pins $pin
        }
    } else {
        lappend register_pins $pin
    }
}
set macro_count [llength [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]]
if {$macro_count != 14 || [llength $macro_pins] != 20} {
    error "[llength $macro_pins] macro clock pins on $macro_count macros, 20 on 14 expected"
}
if {[llength $register_pins] == 0} {
    error "no register clock pin"
}

# Arrival of the rising clock edge at a pin, as the timer reports it
proc arrival {pin corner} {
    sta::with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising core_clk arrival at [get_full_name $pin] ($corner): $text"
    }
    return $late
}

# Registers that a macro's pins meet through buffers, inverters and delay cells
proc pass_through {cell} {
    regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate\w*|dlyb)_} [get_property $cell ref_name]
}
proc capture_registers {pin} {
    set found {}
    set queue [list $pin]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [get_nets -quiet -of_objects $current]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[pass_through $cell]} {
                lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] ne ""} {
                lappend found $cell
            }
        }
    }
    return $found
}
proc input_register {pin} {
    set current $pin
    for {set hop 0} {$hop < 64} {incr hop} {
        set net [get_nets -quiet -of_objects $current]
        if {$net eq ""} {
            return ""
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {![pass_through $cell]} {
            if {[get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] ne ""} {
                return $cell
            }
            return ""
        }
        set current [get_pins -of_objects $cell -filter "direction == input"]
    }
    error "more than 64 buffers before [get_full_name $pin]"
}

# Each macro's registers by port: pins named A_ belong to A_CLK, B_ to B_CLK
set related_registers {}
foreach clock_pin $macro_pins {
    set macro [get_cells -of_objects $clock_pin]
    set port [string index [get_property $clock_pin lib_pin_name] 0]
    set registers {}
    foreach pin [get_pins -of_objects $macro -filter "lib_pin_name =~ ${port}_*"] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "${port}_CLK" || [string match "${port}_BIST*" $name]} continue
        if {[get_property $pin direction] eq "output"} {
            lappend registers {*}[capture_registers $pin]
        } else {
            set register [input_register $pin]
            if {$register ne ""} {
                lappend registers $register
            }
        }
    }
    set registers [lsort -unique [lmap cell $registers {get_full_name $cell}]]
    if {[llength $registers] == 0} {
        error "no register found on the pins of [get_full_name $clock_pin]"
    }
    dict set related_registers [get_full_name $clock_pin] $registers
}

# Data paths between sinks, from the layout's connectivity: each combinational cell in
# topological order, so that every net knows the earliest and latest sink that launches onto it
set sink_of {}
foreach pin [concat $register_pins $macro_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set sink_of [[$iterm getInst] getName] [[$iterm getMTerm] getName] [get_full_name $pin]
}
proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return ""
    }
    return [$net getId]
}
set launches {}
set captures {}
set combinational {}
set driver {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net eq ""} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            lappend inputs $pin $net
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $pin $net
        }
    }
    if {![dict exists $sink_of $name]} {
        if {[llength $outputs]} {
            lappend combinational [list $name [dict values $inputs] [dict values $outputs]]
            foreach net [dict values $outputs] {
                dict set driver $net $name
            }
        }
        continue
    }
    # A macro's A_ pins belong to A_CLK and its B_ pins to B_CLK
    set clocks [dict get $sink_of $name]
    foreach {pin net} $outputs {
        set clock [expr {[dict size $clocks] > 1 ? "[string index $pin 0]_CLK" : [lindex [dict keys $clocks] 0]}]
        lappend launches $net [dict get $clocks $clock]
    }
    foreach {pin net} $inputs {
        if {[dict exists $clocks $pin]} continue
        set clock [expr {[dict size $clocks] > 1 ? "[string index $pin 0]_CLK" : [lindex [dict keys $clocks] 0]}]
        if {[dict exists $clocks $clock]} {
            lappend captures $net [dict get $clocks $clock]
        }
    }
}
set pending {}
set loads {}
foreach entry $combinational {
    lassign $entry name inputs outputs
    set count 0
    foreach net $inputs {
        if {[dict exists $driver $net]} {
            incr count
            dict lappend loads $net $name
        }
    }
    dict set pending $name $count
}
set ready {}
dict for {name count} $pending {
    if {$count == 0} {
        lappend ready $name
    }
}
set order {}
while {[llength $ready]} {
    set name [lindex $ready end]
    set ready [lrange $ready 0 end-1]
    lappend order $name
    dict unset pending $name
}
set cells {}
foreach entry $combinational {
    dict set cells [lindex $entry 0] [lrange $entry 1 2]
}
set position 0
while {$position < [llength $order]} {
    set name [lindex $order $position]
    incr position
    foreach net [lindex [dict get $cells $name] 1] {
        if {![dict exists $loads $net]} continue
        foreach load [dict get $loads $net] {
            if {![dict exists $pending $load]} continue
            set count [expr {[dict get $pending $load] - 1}]
            if {$count == 0} {
                dict unset pending $load
                lappend order $load
            } else {
                dict set pending $load $count
            }
        }
    }
}
if {[dict size $pending]} {
    error "[dict size $pending] cells on combinational loops, first [lindex [dict keys $pending] 0]"
}

# Figures for each corner
set failures 0
set summary {}
foreach corner $corners {
    set latency {}
    foreach pin [concat $register_pins $macro_pins] {
        dict set latency [get_full_name $pin] [arrival $pin $corner]
    }
    set values [dict values $latency]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

    # Earliest and latest launching sink on each net
    set reach {}
    foreach {net sink} $launches {
        set time [dict get $latency $sink]
        dict set reach $net [list $time $sink $time $sink]
    }
    foreach name $order {
        lassign [dict get $cells $name] inputs outputs
        set range {}
        foreach net $inputs {
            if {![dict exists $reach $net]} continue
            lassign [dict get $reach $net] early early_sink late late_sink
            if {$range eq ""} {
                set range [list $early $early_sink $late $late_sink]
                continue
            }
            if {$early < [lindex $range 0]} {
                lset range 0 $early
                lset range 1 $early_sink
            }
            if {$late > [lindex $range 2]} {
                lset range 2 $late
                lset range 3 $late_sink
            }
        }
        if {$range eq ""} continue
        foreach net $outputs {
            dict set reach $net $range
        }
    }
    set related 0.0
    set related_pair ""
    set pairs 0
    foreach {net sink} $captures {
        if {![dict exists $reach $net]} continue
        incr pairs
        set own [dict get $latency $sink]
        lassign [dict get $reach $net] early early_sink late late_sink
        if {$late - $own > $related} {
            set related [expr {$late - $own}]
            set related_pair "$late_sink late to $sink"
        }
        if {$own - $early > $related} {
            set related [expr {$own - $early}]
            set related_pair "$early_sink early to $sink"
        }
    }
    if {$pairs == 0} {
        error "no data path between clock sinks"
    }

    # Each macro clock pin against its own input and capture registers
    set worst_macro 0.0
    set worst_name ""
    dict for {clock_pin registers} $related_registers {
        set own [dict get $latency $clock_pin]
        foreach register $registers {
            set pin "$register/CLK"
            if {![dict exists $latency $pin]} {
                error "$register has no clock arrival"
            }
            set difference [expr {$own - [dict get $latency $pin]}]
            if {abs($difference) > abs($worst_macro)} {
                set worst_macro $difference
                set worst_name "$clock_pin against $register"
            }
        }
    }

    set ok [expr {$related <= $related_limit && abs($worst_macro) <= $macro_limit}]
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s insertion delay min %.3f max %.3f mean %.3f ns, skew over all sinks %.3f ns" \
        $corner $low $high $mean [expr {$high - $low}]]
    puts [format "%-4s related sinks: worst %.3f ns (%.3f) over %d data inputs, %s" \
        $corner $related $related_limit $pairs $related_pair]
    puts [format "%-4s macros against their registers: worst %+.3f ns (%.3f), %s" \
        $corner $worst_macro $macro_limit $worst_name]
    lappend summary [format "%s insertion %.2f to %.2f ns (mean %.2f), skew %.0f ps, related %.0f ps, macro %+.0f ps" \
        $corner $low $high $mean [expr {1000 * ($high - $low)}] [expr {1000 * $related}] [expr {1000 * $worst_macro}]]
}
puts "sinks: [llength $register_pins] register clock pins, [llength $macro_pins] macro clock pins,\
    [llength [concat {*}[dict values $related_registers]]] macro registers; parasitics: $parasitics"
puts [format "check_clock_skew: %s, %s (limits %.0f ps between related sinks, %.0f ps macro to own registers)" \
    [expr {$failures ? "FAIL" : "pass"}] [join $summary {; }] [expr {1000 * $related_limit}] [expr {1000 * $macro_limit}]]
if {$failures} {
    exit 1
}
