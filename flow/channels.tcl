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
    puts "channels: $feeds buffers ($prefix) feed channels from their mouths"
    return $feeds
}
