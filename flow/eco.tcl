# Metal-only ECO: the estimate-valid bit at the east port is cleared on the estimate beats of a
# frame with a sensor fault, built from spare cells beside the output registers. Status beats keep
# their bit 0, which is a status field there:
#   m_axis_tdata[0] = valid & !(fault & !status) = nor(!valid, nor2b(status, fault))

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(FLOW_OUT)

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Output registers of the stream output
proc register_net {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers match $pattern"
    }
    return [[[lindex $found 0] findITerm Q] getNet]
}
set valid_net [register_net {u_stream_out.valid_flag_q*}]
set fault_net [register_net {u_stream_out.fault_flag_q*}]
set status_net [register_net {u_stream_out.status_q*}]

# The port must be driven from the valid register through buffers (the port buffer, and a hold
# buffer or delay cell where the repair put one in front of the port); the gate goes in front of
# the first
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}
set port_buffer ""
set net [[$block findBTerm {m_axis_tdata[0]}] getNet]
for {set hop 0} {$hop < 8} {incr hop} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![is_buffer $driver]} break
    set net [[$driver findITerm A] getNet]
    if {$net eq $valid_net} {
        set port_buffer $driver
        break
    }
}
if {$port_buffer eq ""} {
    error "eco: m_axis_tdata\[0\] is not driven from the valid register through buffers"
}
lassign [[$port_buffer findITerm A] getAvgXY] found target_x target_y

# The status flag is taken from the net that feeds the port buffer of m_axis_tuser[1]: the status
# register's own net where the register drives that buffer, else the buffered copy beside the pins.
# On release 1.0's layout the register's net ran from the spine to the pins through a channel feed,
# and drawn anew with the gate's pin it came out at 317 fF at the slow corner, over the limit of
# 300; the copy behind the feed is short. The port's own net is no tap: internal logic on a port
# net breaks the timing model (the stand-in top read m_axis_tdata[0] 1.2 ns late).
proc buffered_from {net source} {
    for {set hop 0} {$hop < 8} {incr hop} {
        if {$net eq $source} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set status_tap ""
foreach iterm [[[$block findBTerm {m_axis_tuser[1]}] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
        set status_tap [[[$iterm getInst] findITerm A] getNet]
    }
}
if {$status_tap eq "" || ![buffered_from $status_tap $status_net]} {
    error "eco: the port buffer of m_axis_tuser\[1\] is not fed from the status register through buffers"
}
puts "eco: status flag from [$status_tap getName][expr {$status_tap eq $status_net ? ", the register's own net" : ", a buffered copy"}]"

# Nearest unused spare of a master: every input still on a tie net
proc nearest_spare {master_name x y} {
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master_name} continue
        set unused 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![string match *_tie*_net [[$iterm getNet] getName]]} {
                set unused 0
            }
        }
        if {!$unused} continue
        set box [$inst getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no unused spare $master_name"
    }
    puts [format "eco: %s (%s) %.1f um from the port buffer" [$best getName] $master_name \
        [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
    return $best
}
set invert [nearest_spare sg13g2_inv_1 $target_x $target_y]
set fault_gate [nearest_spare sg13g2_nor2b_1 $target_x $target_y]
set valid_gate [nearest_spare sg13g2_nor2_1 $target_x $target_y]

# Rewiring. The spares come off their ties, and every net that gains or loses a pin loses its
# wires, so that the router draws it anew.
global_route -start_incremental -allow_congestion

set touched [list $valid_net $fault_net $status_tap]
proc rewire {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched $net
}
foreach inst [list $invert $fault_gate $valid_gate] {
    $inst setDoNotTouch 0
}
set valid_low [odb::dbNet_create $block eco_valid_low]
set fault_estimate [odb::dbNet_create $block eco_fault_estimate]
set valid_out [odb::dbNet_create $block eco_valid_out]

rewire $invert A $valid_net
rewire $invert Y $valid_low
rewire $fault_gate A $status_tap
rewire $fault_gate B_N $fault_net
rewire $fault_gate Y $fault_estimate
rewire $valid_gate A $valid_low
rewire $valid_gate B $fault_estimate
rewire $valid_gate Y $valid_out
rewire $port_buffer A $valid_out

foreach inst [list $invert $fault_gate $valid_gate] {
    $inst setDoNotTouch 1
}
set rerouted 0
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [llength [lsort -unique $touched]] nets touched, $rerouted of them had wires"

global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/eco_drc.rpt
check_antennas -report_file $out/antenna.rpt
check_placement -verbose
