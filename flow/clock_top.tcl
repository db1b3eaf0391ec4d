# Trial top of the clock tree for the walled floorplan: a root at the clk pin drives a trunk down
# the spine, which feeds one driver at each channel's mouth (through a tap at each channel height)
# and one driver for each third of the spine; the clock gates get a tree of their own from the pin.
# The builder then builds each region below its driver and each gate's registers below the gate,
# and buffers ahead of the drivers and gates even out the trees' mean arrivals.

set clock_top_master sg13g2_buf_16
set spine_parts 3
set opening_sinks 8

proc clock_top_buffer {name x y} {
    global clock_top_master
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_top_master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc clock_top_output {buffer} {
    [$buffer findITerm X] getNet
}

# Register and clock-gate clock pins on a net, SRAMs aside
proc clock_top_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        lappend sinks $iterm
    }
    return $sinks
}

# The placer puts a clock gate beside its enable logic, up to 600 um from the registers behind
# it, and the tree behind the gate then starts with a chain of repeaters. Each gate moves to the
# middle of its registers before the trees are built.
proc place_clock_gates {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![is_clock_gate $inst]} continue
        set net [[$inst findITerm GCLK] getNet]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        incr moved
    }
    detailed_placement
    puts "clock top: $moved clock gates moved to the middle of their registers"
}

proc build_clock_top {} {
    global spine_parts opening_sinks
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set boxes [channel_boxes]
    set clock_net [[$block findBTerm clk] getNet]
    place_clock_gates

    # Sinks by region: a channel, or a third of the spine by height
    set regions {}
    set part_height [expr {double([$core dy]) / $spine_parts}]
    set gates {}
    foreach iterm [clock_top_sinks $clock_net] {
        if {[is_clock_gate [$iterm getInst]]} {
            lappend gates $iterm
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set channel [channel_of $boxes $x $y]
        if {$channel >= 0} {
            dict lappend regions [list channel $channel] $iterm
        } else {
            set part [expr {min($spine_parts - 1, int(($y - [$core yMin]) / $part_height))}]
            dict lappend regions [list spine $part] $iterm
        }
    }

    # Openings hold a few port registers: they join the spine
    foreach key [dict keys $regions] {
        if {[lindex $key 0] ne "channel" || [llength [dict get $regions $key]] >= $opening_sinks} continue
        lassign [lindex $boxes [lindex $key 1]] x1 y1 x2 y2
        set part [expr {min($spine_parts - 1, int(((double($y1) + $y2) / 2 - [$core yMin]) / $part_height))}]
        foreach iterm [dict get $regions $key] {
            dict lappend regions [list spine $part] $iterm
        }
        dict unset regions $key
    }

    # Spine centre line: midway between the mouths of each height
    set mouths {}
    dict for {key sinks} $regions {
        if {[lindex $key 0] ne "channel"} continue
        lassign [lindex $boxes [lindex $key 1]] x1 y1 x2 y2 mouth
        dict lappend mouths [expr {($y1 + $y2) / 2}] $mouth
    }
    set centre_values {}
    dict for {height xs} $mouths {
        if {[llength $xs] == 2} {
            lappend centre_values [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}]
        }
    }
    set centre [expr {[llength $centre_values] ? [tcl::mathop::+ {*}$centre_values] / [llength $centre_values] \
        : ([$core xMin] + [$core xMax]) / 2.0}]

    # Root beside the clk pin
    lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
    set root [clock_top_buffer clock_top_root $pin_x [expr {$pin_y - 20 * $dbu}]]
    set trunk [clock_top_output $root]

    # Region drivers: at a channel's mouth, or at the middle of a spine part's sinks
    set drivers {}
    dict for {key sinks} $regions {
        lassign $key kind index
        if {$kind eq "channel"} {
            lassign [lindex $boxes $index] x1 y1 x2 y2 mouth
            set x $mouth
            set y [expr {($y1 + $y2) / 2}]
            set name clock_top_channel_$index
        } else {
            set y [expr {[tcl::mathop::+ {*}[lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]] / double([llength $sinks])}]
            set x $centre
            set name clock_top_spine_$index
        }
        set driver [clock_top_buffer $name $x $y]
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect [clock_top_output $driver]
        }
        dict set drivers $key $driver
    }

    # Taps on the trunk, one for each channel height, each driving the mouths at that height; the
    # spine drivers hang on the trunk themselves
    set taps {}
    set gate_taps {}
    dict for {key driver} $drivers {
        if {[lindex $key 0] eq "spine"} {
            lassign [location $driver] x y
            set tap [clock_top_buffer clock_top_spine_tap_[lindex $key 1] $centre $y]
            [$tap findITerm A] connect $trunk
            [$driver findITerm A] connect [clock_top_output $tap]
            lappend gate_taps $tap
            continue
        }
        lassign [lindex $boxes [lindex $key 1]] x1 y1 x2 y2
        set height [expr {($y1 + $y2) / 2}]
        if {![dict exists $taps $height]} {
            set tap [clock_top_buffer clock_top_tap_[dict size $taps] $centre $height]
            [$tap findITerm A] connect $trunk
            dict set taps $height $tap
        }
        [$driver findITerm A] connect [clock_top_output [dict get $taps $height]]
    }
    lappend gate_taps {*}[dict values $taps]
    [$root findITerm A] connect $clock_net

    # Each clock gate is fed through a buffer beside the nearest trunk tap with room, so that the
    # registers behind the gates, whose trees are the slowest, get the clock as early as the top allows
    set gate_tap [clock_top_buffer clock_top_gate_tap $centre [expr {([$core yMin] + [$core yMax]) / 2}]]
    [$gate_tap findITerm A] connect $trunk
    lappend gate_taps $gate_tap
    set feed_master [[ord::get_db] findMaster sg13g2_buf_8]
    set feeds 0
    foreach iterm $gates {
        set gate [$iterm getInst]
        set best ""
        set best_distance 1e12
        foreach tap $gate_taps {
            if {[llength [[clock_top_output $tap] getITerms]] > 8} continue
            set reach [distance [location $tap] [location $gate]]
            if {$reach < $best_distance} {
                set best $tap
                set best_distance $reach
            }
        }
        if {$best eq ""} {
            error "clock top: no trunk tap with room for [$gate getName]"
        }
        set feed [clock_top_buffer clock_gate_feed_$feeds 0 0]
        $feed swapMaster $feed_master
        place_beside $feed $best
        [$feed findITerm A] connect [clock_top_output $best]
        $iterm disconnect
        $iterm connect [clock_top_output $feed]
        incr feeds
    }

    # Report
    dict for {key driver} $drivers {
        puts [format "clock top: %-10s %2d  %4d sinks  driver %s" {*}$key \
            [llength [clock_top_sinks [clock_top_output $driver]]] [$driver getName]]
    }
    puts [format "clock top: trunk with %d loads, centre line x %.1f um" \
        [expr {[llength [$trunk getITerms]] - 1}] [expr {$centre / double($dbu)}]]
    return [lmap driver [dict values $drivers] {clock_top_output $driver}]
}

# Clock nets behind the clock gates, which the builder leaves alone unless they are listed
proc gated_clock_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_*lgcp_* $master]} continue
        set output [$inst findITerm GCLK]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
        }
    }
    return $nets
}

# Offsets between the trees. The builder balances each tree well within itself, but the trees
# differ: a region's by the length of its branch from the trunk, and a gate's registers by the
# whole tree behind the gate. Every region driver and every gate gets buffers ahead of it until
# its registers' mean arrival reaches that of the latest, and the last buffer of each is sized to
# trim what is left.

set unit_tolerance 0.015
set unit_rounds 10
set unit_pad_master sg13g2_buf_4
set unit_pad_step 0.12
set unit_trim_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc is_clock_gate {inst} {
    string match sg13g2_*lgcp_* [[$inst getMaster] getName]
}

# Register clock pins below a net, through the tree's buffers but not through a gate
proc registers_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} continue
            if {[passes_through $inst]} {
                lappend queue [[output_iterm $inst] getNet]
                continue
            }
            lappend found [iterm_name $iterm]
        }
    }
    return $found
}

# Units: each region driver and each clock gate, with its input pin and its registers
proc clock_units {} {
    set units {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^clock_top_(channel|spine)_[0-9]+$} $name]} {
            set input [$inst findITerm A]
            set output [$inst findITerm X]
        } elseif {[is_clock_gate $inst]} {
            set input [$inst findITerm CLK]
            set output [$inst findITerm GCLK]
        } else {
            continue
        }
        set registers [registers_below [$output getNet]]
        if {[llength $registers]} {
            dict set units $inst [list $input $registers]
        }
    }
    return $units
}

proc unit_mean {registers} {
    set times [lmap pin $registers {lindex [clock_arrival $pin] 0}]
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

proc unit_means {units} {
    estimate_parasitics -placement
    set means {}
    dict for {inst entry} $units {
        dict set means $inst [unit_mean [lindex $entry 1]]
    }
    return $means
}

# A buffer ahead of a unit's input pin, beside the unit
proc add_pad {inst input master} {
    set block [ord::get_db_block]
    set name clock_pad_[incr ::clock_pads]
    set pad [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set upstream [$input getNet]
    $input disconnect
    $input connect $net
    [$pad findITerm X] connect $net
    [$pad findITerm A] connect $upstream
    place_beside $pad $inst
    return $pad
}

# The pad right ahead of a unit's input pin, if any
proc last_pad {input} {
    set driver [[net_driver [$input getNet]] getInst]
    expr {[string match clock_pad_* [$driver getName]] ? $driver : ""}
}

proc remove_pad {pad} {
    set upstream [[$pad findITerm A] getNet]
    set net [[$pad findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $upstream
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
}

proc balance_clock_units {} {
    global unit_tolerance unit_rounds unit_pad_master unit_pad_step unit_trim_masters
    set ::clock_pads 0
    set pad_master [[ord::get_db] findMaster $unit_pad_master]
    set units [clock_units]
    set means [unit_means $units]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    dict for {inst entry} $units {
        puts [format "clock units: before %-45s input %.3f ns, %4d registers at %.3f ns" [$inst getName] \
            [lindex [clock_arrival [iterm_name [lindex $entry 0]]] 0] [llength [lindex $entry 1]] [dict get $means $inst]]
    }
    puts [format "clock units: %d units, %.3f to %.3f ns, target %.3f ns" [dict size $units] \
        [tcl::mathfunc::min {*}[dict values $means]] $target $target]

    # Whole pads, as many a round as the error asks for
    set last {}
    for {set round 0} {$round < $unit_rounds} {incr round} {
        set added 0
        dict for {inst entry} $units {
            set short [expr {$target - [dict get $means $inst]}]
            set count [expr {int(floor($short / $unit_pad_step + 0.5))}]
            for {set index 0} {$index < $count} {incr index} {
                dict set last $inst [add_pad $inst [lindex $entry 0] $pad_master]
                incr added
            }
        }
        if {!$added} break
        set means [unit_means $units]
        puts [format "clock units: round %d, %d pads, %.3f to %.3f ns" $round $added \
            [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
    }

    # Units still off by more than the tolerance, in three passes: a late unit loses its last pad,
    # an early unit gets one more, and then every unit's last pad is tried in each size and
    # delay cell, all units at once, and kept in the one that brings its unit nearest the target
    foreach pass {0 1 2} {
        dict for {inst entry} $units {
            set input [lindex $entry 0]
            set pad [last_pad $input]
            set error [expr {[dict get $means $inst] - $target}]
            if {$error > $unit_tolerance && $pad ne ""} {
                remove_pad $pad
            } elseif {$error < -$unit_tolerance} {
                add_pad $inst $input $pad_master
            }
        }
        set means [unit_means $units]
        set best {}
        dict for {inst entry} $units {
            set pad [last_pad [lindex $entry 0]]
            if {$pad ne ""} {
                dict set best $inst [list $pad [$pad getMaster] [expr {abs([dict get $means $inst] - $target)}]]
            }
        }
        foreach name $unit_trim_masters {
            set master [[ord::get_db] findMaster $name]
            dict for {inst choice} $best {
                lassign $choice pad kept error
                if {$error > $unit_tolerance} {
                    $pad swapMaster $master
                }
            }
            set trial [unit_means $units]
            dict for {inst choice} $best {
                lassign $choice pad kept error
                set now [expr {abs([dict get $trial $inst] - $target)}]
                if {[$pad getMaster] eq $master && $now < $error} {
                    dict set best $inst [list $pad $master $now]
                }
            }
        }
        dict for {inst choice} $best {
            lassign $choice pad kept error
            $pad swapMaster $kept
        }
        set means [unit_means $units]
    }
    dict for {inst entry} $units {
        puts [format "clock units: %-45s %4d registers, mean %.3f ns (%+.3f)" [$inst getName] \
            [llength [lindex $entry 1]] [dict get $means $inst] [expr {[dict get $means $inst] - $target}]]
    }
    puts [format "clock units: %d pads, means %.3f to %.3f ns against the target %.3f ns" $::clock_pads \
        [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target]
}
