# Full scan: flip-flops become scan flops after the floorplan, and eight chains are stitched by
# location after the first global placement.

set scan_chains 8

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $port connect $net
    }
    return $net
}

# Each flip-flop is rebuilt as its scan flop under the same name, on the same nets and in the
# same placement group, with SCE on scan_en. SCD stays open until the chains are stitched.
proc scan_swap {} {
    global scan_equivalent
    set block [ord::get_db_block]
    set enable [scan_port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $scan_equivalent $master_name]} continue
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set scan_master [[ord::get_db] findMaster [dict get $scan_equivalent $master_name]]
        set inst [odb::dbInst_create $block $scan_master $name]
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flip-flops replaced by scan flops"
}

# The chains take equal shares of one path through all flops that never crosses a macro, since no
# signal layer runs north-south over them: down the west wall channel by channel, each one out to
# the west edge along its upper half and back along its lower half, up the spine in bands, and down
# the east wall. The first stage of the reset synchronizer is always followed by its second stage,
# so that no chain ends on it.
proc scan_stitch {} {
    global scan_chains
    set block [ord::get_db_block]
    set enable [scan_port_net scan_en]
    set dbu [$block getDbUnitsPerMicron]

    set flops {}
    foreach inst [$block getInsts] {
        set sce [$inst findITerm SCE]
        if {$sce ne "NULL" && [$inst findITerm SCD] ne "NULL" && [$sce getNet] eq $enable} {
            lappend flops $inst
        }
    }

    # Synchronizer stages: the flop of u_reset_sync whose Q feeds another one's D
    set first_stage ""
    set second_stage ""
    foreach inst $flops {
        if {![regexp {^u_reset_sync[./]} [$inst getName]]} continue
        set q [[$inst findITerm Q] getNet]
        if {$q eq "NULL"} continue
        foreach reader [$q getITerms] {
            set other [$reader getInst]
            if {$other ne $inst && [[$reader getMTerm] getName] eq "D" && $other in $flops
                && [regexp {^u_reset_sync[./]} [$other getName]]} {
                set first_stage $inst
                set second_stage $other
            }
        }
    }
    if {$first_stage eq ""} {
        error "scan: the reset synchronizer's two stages were not found"
    }

    # Walls: the gaps between the macros of each side, from north to south
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set spine_left [$die xMin]
    set spine_right [$die xMax]
    set edges {west {} east {}}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] < $middle} {
            set spine_left [expr {max($spine_left, [$box xMax])}]
            dict lappend edges west [$box yMin] [$box yMax]
        } else {
            set spine_right [expr {min($spine_right, [$box xMin])}]
            dict lappend edges east [$box yMin] [$box yMax]
        }
    }

    # Order keys: zone, then position along the path within the zone
    set band [expr {int(20.0 * $dbu)}]
    set units {}
    foreach inst $flops {
        if {$inst eq $second_stage} continue
        lassign [$inst getLocation] x y
        if {$x >= $spine_left && $x < $spine_right} {
            set row [expr {$y / $band}]
            set key [list 1 $row [expr {$row % 2 == 0 ? $x : -$x}]]
        } else {
            set side [expr {$x < $middle ? "west" : "east"}]
            set outward [expr {$side eq "west" ? -$x : $x}]
            set above [lsort -integer -decreasing [dict get $edges $side]]
            set zone 0
            set top [$die yMax]
            set bottom [$die yMin]
            foreach edge $above {
                if {$edge <= $y} {
                    set bottom $edge
                    break
                }
                set top $edge
                incr zone
            }
            set upper [expr {$y >= ($top + $bottom) / 2}]
            set along [expr {$upper ? $outward : 1000000000 - $outward}]
            set key [list [expr {$side eq "west" ? 0 : 2}] [expr {$side eq "west" ? $zone : $zone}] $along]
        }
        set members [expr {$inst eq $first_stage ? [list $first_stage $second_stage] : [list $inst]}]
        lappend units [list $key $members]
    }
    set units [lsort -command scan_compare $units]
    set order {}
    foreach unit $units {
        lappend order {*}[lindex $unit 1]
    }

    # Equal shares; a cut never falls between the two synchronizer stages
    set total [llength $order]
    set start 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set end [expr {($total * ($chain + 1)) / $scan_chains}]
        if {$end < $total && [lindex $order $end] eq $second_stage} {
            incr end
        }
        scan_connect $chain [lrange $order $start [expr {$end - 1}]]
        set start $end
    }
}

proc scan_compare {a b} {
    foreach left [lindex $a 0] right [lindex $b 0] {
        if {$left != $right} {
            return [expr {$left < $right ? -1 : 1}]
        }
    }
    return 0
}

proc scan_connect {chain flops} {
    set block [ord::get_db_block]
    set previous [scan_port_net "scan_in\[$chain\]"]
    set index 0
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
            $q connect $previous
        }
        incr index
    }

    # scan_out is tied low until now: the port leaves its tie net, and the cells that only
    # drove it go.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        scan_remove_unread $tied
    }
    $port connect $previous
    puts "scan: chain $chain holds [llength $flops] flops"
}

proc scan_remove_unread {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] || ![string match {sg13g2_[bt][ui][fe]*} [[$inst getMaster] getName]]} return
        lappend drivers $inst
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        scan_remove_unread $input
    }
}
