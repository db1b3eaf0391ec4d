# Channel feeds: nets that reach into a channel from outside it enter through the channel's mouth

# Channels between the macros of each wall and below its last macro, as boxes in database units,
# each with the x of its mouth 5 um out in the spine
proc channel_boxes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set boxes {}
    foreach wall {{u_lin_0 u_lin_1 u_lin_2 u_lin_3 u_state_0 u_state_1 u_queue_0}
                  {u_noise_0 u_noise_1 u_noise_2 u_noise_3 u_state_2 u_state_3 u_queue_1}} {
        set macros {}
        foreach wrapper $wall {
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
                    lappend macros [$inst getBBox]
                }
            }
        }
        if {[llength $macros] != [llength $wall]} {
            error "channels: [llength $macros] macros found for a wall of [llength $wall]"
        }
        set west [expr {[[lindex $macros 0] xMin] == [$core xMin]}]
        lappend macros edge
        foreach upper [lrange $macros 0 end-1] lower [lrange $macros 1 end] {
            if {$lower eq "edge"} {
                set low [$core yMin]
                set left [$upper xMin]
                set right [$upper xMax]
            } else {
                set low [$lower yMax]
                set left [expr {min([$upper xMin], [$lower xMin])}]
                set right [expr {max([$upper xMax], [$lower xMax])}]
            }
            if {[$upper yMin] - $low < 10 * $dbu} continue
            set mouth [expr {$west ? $right + 5 * $dbu : $left - 5 * $dbu}]
            lappend boxes [list $left $low $right [$upper yMin] $mouth]
        }
    }
    return $boxes
}

proc channel_of {boxes x y} {
    set index 0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return $index
        }
        incr index
    }
    return -1
}

# A net gets one buffer at the mouth of every channel that holds some of its loads, except the
# channel of its driver, and except where a driver in the spine reaches a single channel. Without
# it, the shortest tree between two channels of a wall runs north-south behind the macros, where
# only the die's margin has vertical tracks. Clock nets are left to the clock tree. The buffers of
# a channel stand in a column across its mouth, ordered as their loads lie, so that they do not
# pile up on one spot where every wire of the channel passes.
proc feed_channels {prefix} {
    set block [ord::get_db_block]
    set boxes [channel_boxes]
    set buffer [[ord::get_db] findMaster sg13g2_buf_4]
    set placed {}
    set feeds 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] || [llength [$net getITerms]] < 2} continue
        set driver -1
        set groups {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            if {[$iterm isOutputSignal]} {
                set driver [channel_of $boxes $x $y]
                continue
            }
            if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
                set groups {}
                break
            }
            set channel [channel_of $boxes $x $y]
            if {$channel >= 0} {
                dict lappend groups $channel $iterm
            }
        }
        if {$driver >= 0} {
            dict unset groups $driver
        } elseif {[dict size $groups] < 2} {
            continue
        }
        dict for {channel loads} $groups {
            set feed [odb::dbInst_create $block $buffer "${prefix}_$feeds"]
            set branch [odb::dbNet_create $block "${prefix}_net_$feeds"]
            set load_y 0.0
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $branch
                set load_y [expr {$load_y + [lindex [[$iterm getInst] getLocation] 1]}]
            }
            [$feed findITerm A] connect $net
            [$feed findITerm X] connect $branch
            dict lappend placed $channel [list [expr {$load_y / [llength $loads]}] $feed]
            incr feeds
        }
    }

    dict for {channel entries} $placed {
        lassign [lindex $boxes $channel] x1 y1 x2 y2 x
        set entries [lsort -real -index 0 $entries]
        set count [llength $entries]
        set index 0
        foreach entry $entries {
            set feed [lindex $entry 1]
            $feed setLocation $x [expr {round($y1 + ($y2 - $y1) * ($index + 0.5) / $count)}]
            $feed setPlacementStatus PLACED
            incr index
        }
    }
    global_connect
    puts "channels: $feeds buffers ($prefix) feed channels from their mouths"
    return $feeds
}

# The tree builder clusters sinks by distance and knows no macros, so a tree buffer in one channel
# may drive a sink in another, around the wall, and one in the spine may drive sinks in two channels. Each such sink moves to the net of another tree
# buffer that stands in the sink's channel, or in the spine within 60 um of its mouth, has room
# under the fanout limit of eight, carries the same clock (the port's or the same gate's), and
# whose output the clock reaches at about the same time.
# The net at the head of a clock net's buffer chain: the clock port's, or a clock gate's output
proc clock_root {net} {
    for {set hop 0} {$hop < 64} {incr hop} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"
            || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc is_clock_gate {inst} {
    string match sg13g2_slgcp* [[$inst getMaster] getName]
}

proc clock_channels {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes [channel_boxes]
    estimate_parasitics -placement
    set drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [$inst findITerm A] ne "NULL"} {
                lassign [$inst getLocation] x y
                set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
                lappend drivers [list $net $arrival $x $y [channel_of $boxes $x $y] [clock_root $net]]
            }
        }
    }
    set moved 0
    set stranded 0
    set stranded_sinks [dict create]
    foreach entry $drivers {
        lassign $entry net arrival x y channel root
        if {$root eq ""} continue

        # A driver in the spine keeps the clock gates of the channel nearest to it, and only where
        # its gates lie in two channels or more, since the wire between two channels of a wall runs
        # behind the macros as well. The tree's own buffers and registers there stay as built.
        set home $channel
        if {$channel < 0} {
            set sink_channels {}
            set nearest_distance -1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || ![is_clock_gate [$iterm getInst]]} continue
                lassign [[$iterm getInst] getLocation] sink_x sink_y
                set sink_channel [channel_of $boxes $sink_x $sink_y]
                if {$sink_channel < 0} continue
                lappend sink_channels $sink_channel
                set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
                if {$nearest_distance < 0 || $distance < $nearest_distance} {
                    set nearest_distance $distance
                    set home $sink_channel
                }
            }
            if {[llength [lsort -unique $sink_channels]] < 2} continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ($channel < 0 && ![is_clock_gate $inst])} continue
            lassign [$inst getLocation] sink_x sink_y
            set sink_channel [channel_of $boxes $sink_x $sink_y]
            if {$sink_channel < 0 || $sink_channel == $home} continue
            lassign [lindex $boxes $sink_channel] x1 y1 x2 y2 mouth
            set best ""
            set best_cost 0
            foreach other $drivers {
                lassign $other other_net other_arrival other_x other_y other_channel other_root
                if {$other_net eq $net || $other_root ne $root || [llength [$other_net getITerms]] > 8} continue
                set near_mouth [expr {$other_channel < 0 && abs($other_x - $mouth) < 60 * $dbu \
                    && $other_y >= $y1 - 60 * $dbu && $other_y < $y2 + 60 * $dbu}]
                if {$other_channel != $sink_channel && !$near_mouth} continue
                set skew [expr {abs($other_arrival - $arrival)}]
                if {$skew > 0.04} continue
                set cost [expr {abs($other_x - $sink_x) + abs($other_y - $sink_y)}]
                if {$best eq "" || $cost < $best_cost} {
                    set best $other_net
                    set best_cost $cost
                }
            }
            if {$best eq ""} {
                dict lappend stranded_sinks [list $net $sink_channel] $iterm
                continue
            }
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
    }

    # Sinks with no such net get a sibling of their driver at their channel's mouth: a copy of the
    # driver on the same parent net, so that the clock reaches them at about the same time. The
    # parent's driver must stand in the spine, or the copy's input wire would cross the wall too.
    set feeds 0
    dict for {key iterms} $stranded_sinks {
        lassign $key net sink_channel
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set driver [$output getInst]
        set input [$driver findITerm A]
        set parent [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        set parent_x 0
        set parent_y 0
        if {$parent ne "NULL"} {
            foreach iterm [$parent getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [[$iterm getInst] getLocation] parent_x parent_y
                }
            }
        }
        if {$parent eq "NULL" || [llength [$parent getITerms]] >= 8 || [channel_of $boxes $parent_x $parent_y] >= 0} {
            foreach iterm $iterms {
                puts "channels: no tree net within 40 ps for [[$iterm getInst] getName] in its channel"
            }
            incr stranded [llength $iterms]
            continue
        }
        set name "clock_feed_$feeds"
        set feed [odb::dbInst_create $block [$driver getMaster] $name]
        set branch [odb::dbNet_create $block "${name}_net"]
        $branch setSigType CLOCK
        [$feed findITerm A] connect $parent
        [$feed findITerm [[$output getMTerm] getName]] connect $branch
        set load_y 0
        foreach iterm $iterms {
            set load_y [expr {$load_y + [lindex [[$iterm getInst] getLocation] 1]}]
            $iterm disconnect
            $iterm connect $branch
        }
        lassign [lindex $boxes $sink_channel] x1 y1 x2 y2 mouth
        $feed setLocation $mouth [expr {$load_y / [llength $iterms]}]
        $feed setPlacementStatus PLACED
        incr feeds
        incr moved [llength $iterms]
    }

    # A tree buffer whose sinks have all moved drives nothing and goes, and so may its parent then
    set removed 0
    for {set pass 0} {$pass < 16} {incr pass} {
        set empty {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set loads 0
            set output ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output $iterm
                } else {
                    incr loads
                }
            }
            if {$loads == 0 && $output ne "" && [regexp {^sg13g2_(buf|inv)_} [[[$output getInst] getMaster] getName]]} {
                lappend empty $net
            }
        }
        if {![llength $empty]} break
        foreach net $empty {
            foreach iterm [$net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $net
            incr removed
        }
    }
    global_connect
    puts "channels: $moved clock sinks moved onto a tree net of their own channel ($feeds new feeds at mouths,\
        $removed buffers left without loads removed), $stranded left"
}
