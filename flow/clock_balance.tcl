# SRAM clock balance: each SRAM clock buffer is moved to the tree net whose arrival puts the SRAM
# clock pins in the middle of the arrivals at the registers that drive the SRAM's inputs and
# capture its read data. The tree builder cannot do this, since the SRAMs are not its sinks.

set balance_tolerance 0.03
set balance_reach 400.0
set balance_rounds 6
set balance_wire_delay 0.0003

# Rising-edge arrival at the slow corner, and whether the pin carries the clock uninverted
proc clock_arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "clock balance: no pin $pin_name"
    }
    sta::with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {[regexp {\(core_clk \^\) r -?[0-9.]+:(-?[0-9.]+)} $text -> late]} {
        return [list $late 1]
    }
    if {[regexp {\(core_clk \^\) r ---:--- f -?[0-9.]+:(-?[0-9.]+)} $text -> late]} {
        return [list $late 0]
    }
    error "clock balance: no core_clk arrival at $pin_name"
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock balance: net [$net getName] has no driver"
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Buffers, inverters and delay cells pass a signal on to the register behind them
proc passes_through {inst} {
    regexp {^sg13g2_(buf|inv|dlygate\w*)_} [[$inst getMaster] getName]
}

# A tap must carry the free-running clock. Below a clock gate the SRAM would miss every edge
# while the gate is shut, although the arrival there can suit the balance as well as any other.
proc free_running {net} {
    set root [[[ord::get_db_block] findBTerm clk] getNet]
    for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
        if {$net eq $root} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![passes_through $driver]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc is_register {inst} {
    expr {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"}
}

# Registers that drive a macro's inputs and capture its outputs
proc macro_registers {macro} {
    set registers {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK $pin]} continue
        if {[$iterm isInputSignal]} {
            for {set hop 0} {$hop < 32 && $net ne "NULL"} {incr hop} {
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                if {$driver eq ""} break
                if {[is_register $driver]} {
                    dict set registers [$driver getName] 1
                    break
                }
                if {![passes_through $driver]} break
                set net [[$driver findITerm A] getNet]
            }
        } elseif {[$iterm isOutputSignal]} {
            set queue [list $net]
            while {[llength $queue]} {
                set current [lindex $queue 0]
                set queue [lrange $queue 1 end]
                foreach other [$current getITerms] {
                    if {![$other isInputSignal]} continue
                    set load [$other getInst]
                    if {[is_register $load]} {
                        dict set registers [$load getName] 1
                    } elseif {[passes_through $load]} {
                        lappend queue [[output_iterm $load] getNet]
                    }
                }
            }
        }
    }
    return [dict keys $registers]
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc place_beside {inst driver} {
    lassign [location $driver] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc clock_pin_location {buffer macro} {
    foreach iterm [[[output_iterm $buffer] getNet] getITerms] {
        if {[$iterm getInst] eq $macro} {
            lassign [$iterm getAvgXY] found x y
            return [list $x $y]
        }
    }
    error "clock balance: [$buffer getName] does not clock [$macro getName]"
}

proc distance {from to} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    expr {(abs($from_x - $to_x) + abs($from_y - $to_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Error of a macro clock buffer: its SRAM pin's arrival less the middle of its registers' range
proc balance_error {buffer macro registers} {
    set times [lmap register $registers {lindex [clock_arrival $register/CLK] 0}]
    set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    set own ""
    foreach iterm [[[output_iterm $buffer] getNet] getITerms] {
        if {[$iterm getInst] eq $macro} {
            set own [lindex [clock_arrival [iterm_name $iterm]] 0]
        }
    }
    if {$own eq ""} {
        error "clock balance: [$buffer getName] does not clock [$macro getName]"
    }
    list [expr {$own - $middle}] $own [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Tree nets that carry the clock uninverted and can take one more load
proc tree_taps {} {
    set block [ord::get_db_block]
    set taps {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set iterm [output_iterm $inst]
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 8 || ![free_running $net]} continue
        lassign [clock_arrival [iterm_name $iterm]] time uninverted
        if {$uninverted} {
            lappend taps [list $net $time [location $inst]]
        }
    }
    return $taps
}

proc balance_macro_clocks {buffers} {
    global balance_tolerance balance_reach balance_rounds balance_wire_delay
    set registers {}
    set tried {}
    set best {}
    dict for {buffer macro} $buffers {
        dict set registers $buffer [macro_registers $macro]
        if {[llength [dict get $registers $buffer]] == 0} {
            error "clock balance: no register found on the pins of [$macro getName]"
        }
    }
    for {set round 0} {$round < $balance_rounds} {incr round} {
        set taps [tree_taps]
        set moved 0
        dict for {buffer macro} $buffers {
            set input [$buffer findITerm A]
            lassign [balance_error $buffer $macro [dict get $registers $buffer]] error own low high
            set net [$input getNet]
            if {![dict exists $best $buffer] || abs($error) < abs([lindex [dict get $best $buffer] 1])} {
                dict set best $buffer [list $net $error $own $low $high]
            }
            dict lappend tried $buffer [$net getName]
            if {abs($error) <= $balance_tolerance} continue

            # The buffer's delay and its wire to the SRAM scale with the tap's distance from the SRAM
            set driver [net_driver $net]
            set now [lindex [clock_arrival [iterm_name $driver]] 0]
            set sram [clock_pin_location $buffer $macro]
            set now_distance [distance [location [$driver getInst]] $sram]
            set want [expr {$own - $error}]

            set choice ""
            set choice_miss 1e9
            foreach tap $taps {
                lassign $tap tap_net time tap_location
                if {[$tap_net getName] in [dict get $tried $buffer] || [llength [$tap_net getITerms]] > 8} continue
                set tap_distance [distance $tap_location $sram]
                if {$tap_distance > $balance_reach} continue
                set predicted [expr {$own + $time - $now + $balance_wire_delay * ($tap_distance - $now_distance)}]
                set miss [expr {abs($predicted - $want)}]
                if {$miss < $choice_miss} {
                    set choice $tap_net
                    set choice_miss $miss
                }
            }
            if {$choice eq ""} continue
            $input disconnect
            $input connect $choice
            place_beside $buffer [[net_driver $choice] getInst]
            incr moved
        }
        if {$moved == 0} break
    }

    # Each buffer ends on the best tap that it was measured on, unless other buffers have filled it
    # to the fanout limit since
    dict for {buffer macro} $buffers {
        lassign [dict get $best $buffer] net error own low high
        if {![free_running $net]} {
            error "clock balance: [$macro getName] would be clocked from [$net getName], below a clock gate"
        }
        set input [$buffer findITerm A]
        if {[$input getNet] ne $net && [llength [$net getITerms]] > 8} {
            set net [$input getNet]
            lassign [balance_error $buffer $macro [dict get $registers $buffer]] error own low high
        }
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
            place_beside $buffer [[net_driver $net] getInst]
        }
        puts [format "clock balance: %s on %s, %+.3f ns from the middle of its registers (%.3f to %.3f)" \
            [$macro getName] [$net getName] $error $low $high]
    }
}
