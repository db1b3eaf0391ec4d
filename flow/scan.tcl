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

# Each flip-flop is rebuilt as its scan flop under the same name and on the same nets, with
# SCE on scan_en. SCD stays open until the chains are stitched.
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
        odb::dbInst_destroy $inst
        set scan_master [[ord::get_db] findMaster [dict get $scan_equivalent $master_name]]
        set inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flip-flops replaced by scan flops"
}

# The chains take equal shares of the flops, in vertical strips from west to east. Within a strip
# the order snakes through bands from south to north. The first stage of the reset synchronizer
# is always followed by its second stage, so that no chain ends on it.
proc scan_stitch {} {
    global scan_chains
    set block [ord::get_db_block]
    set enable [scan_port_net scan_en]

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

    # Units to order: single flops, and the synchronizer pair as one
    set units {}
    foreach inst $flops {
        if {$inst eq $second_stage} continue
        lassign [$inst getLocation] x y
        if {$inst eq $first_stage} {
            lappend units [list $x $y [list $first_stage $second_stage]]
        } else {
            lappend units [list $x $y [list $inst]]
        }
    }
    set units [lsort -integer -index 0 $units]
    set total [llength $flops]

    # Scan ports from west to east along the south edge
    set inputs {}
    set outputs {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lappend inputs [list [lindex [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] 1] $chain]
    }
    set port_order [lmap entry [lsort -integer -index 0 $inputs] {lindex $entry 1}]

    set band [expr {int(20.0 * [$block getDbUnitsPerMicron])}]
    set taken 0
    set position 0
    foreach chain $port_order {
        set share [expr {($total * ($position + 1)) / $scan_chains - ($total * $position) / $scan_chains}]
        set strip {}
        set count 0
        while {$count < $share && $taken < [llength $units]} {
            set unit [lindex $units $taken]
            lappend strip $unit
            incr count [llength [lindex $unit 2]]
            incr taken
        }
        set ordered {}
        foreach unit $strip {
            lassign $unit x y members
            set row [expr {$y / $band}]
            set key [expr {$row % 2 == 0 ? $x : -$x}]
            lappend ordered [list $row $key $members]
        }
        set ordered [lsort -integer -index 1 $ordered]
        set ordered [lsort -integer -index 0 $ordered]
        set chain_flops {}
        foreach entry $ordered {
            lappend chain_flops {*}[lindex $entry 2]
        }
        scan_connect $chain $chain_flops
        incr position
    }
    if {$taken != [llength $units]} {
        error "scan: [expr {[llength $units] - $taken}] flops left out of the chains"
    }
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
