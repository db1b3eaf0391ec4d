# SRAM clock pins on the free-running clock, with their depth beside their registers' depth

source [file join [file dirname [info script]] layout_views.tcl]

# A routed layout, or a netlist read against the same cell views
if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
    suppress_message ORD 2011
    set source [input_file CHECK_NETLIST]
    foreach lef [lef_files] {
        read_lef $lef
    }
    read_verilog $source
    link_design rubellite_tpe
    set block [ord::get_db_block]
} else {
    set source [input_file CHECK_DEF]
    set block [read_layout CHECK_DEF]
}

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "$source: no net on the clk port"
}
set root [$clock_port getNet]

proc master_name {inst} {
    [$inst getMaster] getName
}
proc passes_through {inst} {
    regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate\w*|dlyb)_} [master_name $inst]
}
proc inverts {inst} {
    regexp {^sg13g2_(inv|clkinv)_} [master_name $inst]
}
proc is_clock_gate {inst} {
    regexp {^sg13g2_s?lgcp_} [master_name $inst]
}
proc is_register {inst} {
    expr {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"}
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc span {values} {
    if {[llength $values] == 0} {
        return "none"
    }
    return "[tcl::mathfunc::min {*}$values] to [tcl::mathfunc::max {*}$values]"
}
proc clock_input {inst} {
    $inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]
}

# Cells from a clock pin back to the clk port, nearest first, and how the way ends: at clk, or at
# an open or undriven net, or at a cell that is neither a buffer, an inverter nor a clock gate
proc clock_path {iterm} {
    global root
    set cells {}
    set net [$iterm getNet]
    for {set hop 0} {$hop < 64} {incr hop} {
        if {$net eq "NULL"} {
            return [list $cells open]
        }
        if {$net eq $root} {
            return [list $cells clk]
        }
        set output [driver $net]
        if {$output eq ""} {
            return [list $cells "undriven net [$net getName]"]
        }
        set inst [$output getInst]
        lappend cells $inst
        if {![passes_through $inst] && ![is_clock_gate $inst]} {
            return [list $cells "[master_name $inst] [$inst getName]"]
        }
        set input [clock_input $inst]
        if {$input eq "NULL"} {
            return [list $cells "[master_name $inst] [$inst getName] without a clock input"]
        }
        set net [$input getNet]
    }
    return [list $cells "more than 64 cells"]
}

# Registers that drive a macro port's inputs or capture its read data, through buffers
proc port_registers {macro port} {
    set found {}
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![string match ${port}_* $pin] || [string match ${port}_BIST* $pin] || $pin eq "${port}_CLK"} continue
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            for {set hop 0} {$hop < 64} {incr hop} {
                set output [driver $net]
                if {$output eq ""} break
                set inst [$output getInst]
                if {[is_register $inst]} {
                    dict set found [$inst getName] $inst
                    break
                }
                if {![passes_through $inst]} break
                set net [[$inst findITerm A] getNet]
                if {$net eq "NULL"} break
            }
        } elseif {[$iterm isOutputSignal]} {
            set queue [list $net]
            while {[llength $queue]} {
                set current [lindex $queue 0]
                set queue [lrange $queue 1 end]
                foreach load [$current getITerms] {
                    if {![$load isInputSignal]} continue
                    set inst [$load getInst]
                    if {[is_register $inst]} {
                        dict set found [$inst getName] $inst
                    } elseif {[passes_through $inst]} {
                        foreach next [$inst getITerms] {
                            if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
                                lappend queue [$next getNet]
                            }
                        }
                    }
                }
            }
        }
    }
    dict values $found
}

# Each SRAM clock pin in turn
set pins 0
set off_clock 0
set failures {}
set macro_depths {}
set register_depths {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {A B} {
        set iterm [$inst findITerm ${port}_CLK]
        if {$iterm eq "NULL"} continue
        incr pins
        set name "[$inst getName]/${port}_CLK"
        lassign [clock_path $iterm] cells end
        set gates [lmap cell $cells {expr {[is_clock_gate $cell] ? [$cell getName] : [continue]}}]
        set inverters [llength [lmap cell $cells {expr {[inverts $cell] ? 1 : [continue]}}]]

        set depths {}
        set gated 0
        set registers [port_registers $inst $port]
        foreach register $registers {
            lassign [clock_path [$register findITerm CLK]] register_cells register_end
            if {$register_end ne "clk"} {
                lappend failures "$name: register [$register getName] clock ends at $register_end"
                continue
            }
            lappend depths [llength $register_cells]
            if {[llength [lmap cell $register_cells {expr {[is_clock_gate $cell] ? 1 : [continue]}}]]} {
                incr gated
            }
        }
        if {[llength $depths] == 0} {
            lappend failures "$name: no register found on the port's pins"
        }
        lappend register_depths {*}$depths

        set problem ""
        if {$end ne "clk"} {
            set problem "the way from clk ends at $end"
        } elseif {[llength $gates]} {
            set problem "behind clock gate [join $gates {, }], so it misses every edge while the gate is shut"
        } elseif {$inverters % 2} {
            set problem "$inverters inverters, so it is clocked on the falling edge"
        }
        lappend macro_depths [llength $cells]
        puts [format "%-28s %2d cells from clk (%d inverters), its %d registers %s cells (%d behind a clock gate)%s" \
            $name [llength $cells] $inverters [llength $registers] [span $depths] $gated \
            [expr {$problem eq "" ? "" : "  FAIL: $problem"}]]
        if {$problem ne ""} {
            lappend failures "$name: $problem"
            incr off_clock
        }
    }
}
if {$pins == 0} {
    error "$source: no SRAM clock pin"
}

puts [format "check_macro_clocks: %s, %d of %d SRAM clock pins on the free-running clock, %s cells from clk%s" \
    [expr {[llength $failures] ? "FAIL" : "pass"}] [expr {$pins - $off_clock}] $pins [span $macro_depths] \
    " (their registers [span $register_depths])"]
foreach failure $failures {
    puts "  $failure"
}
if {[llength $failures]} {
    exit 1
}
