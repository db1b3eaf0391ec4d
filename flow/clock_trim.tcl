# Clock trim on the routed layout, timed on sign-off's parasitics of each corner. The layout is
# extracted at the slow and the fast corner as sign-off extracts it (flow/extract.tcl), the clock
# arrival of every sink is read at both corners, and leaves that come early get a pad in front of
# their driver; the pads are placed, routed and extracted again, and the figures read anew.

source flow/clock_balance.tcl
source flow/supply_gaps.tcl

set trim_c_scale [dict create slow $::env(FLOW_C_SCALE_SLOW) fast $::env(FLOW_C_SCALE_FAST)]

# The layout's parasitics at each corner, extracted from its DEF in two processes side by side, and
# read into both modes' scenes of that corner. The constraints are read again after them, since a
# port's budget counts from the register that the arrivals pick.
proc trim_parasitics {tag} {
    global out trim_c_scale
    trim_unload
    set def $out/$tag.def
    write_def $def
    set jobs {}
    foreach corner {slow fast} {
        set spef $out/${tag}_$corner.spef
        file delete $spef
        lappend jobs "env EXTRACT_DEF=$def EXTRACT_C_SCALE=[dict get $trim_c_scale $corner] EXTRACT_SPEF=$spef\
            openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl > $out/${tag}_extract_$corner.log 2>&1 &"
    }
    exec sh -c "[join $jobs { }] wait"
    foreach corner {slow fast} {
        set spef $out/${tag}_$corner.spef
        if {![file isfile $spef] || [file size $spef] == 0} {
            error "clock trim: extraction of $def at the $corner corner wrote no parasitics ($out/${tag}_extract_$corner.log)"
        }
        read_spef -corner $corner $spef
        read_spef -corner shift_$corner $spef
    }
    read_sdc -mode func $::env(FLOW_SDC)
    set_mode shift
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    set_mode func
}

# Arrival of the clock's rising edge at a pin in a scene: a rising edge at the sinks, and a falling
# one behind an odd number of inverters
proc trim_arrival {pin scene} {
    sta::with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp {\(core_clk \^\) r -?[0-9.]+:(-?[0-9.]+)} $text -> late]} {
        return $late
    }
    if {[regexp {\(core_clk \^\) r ---:--- f -?[0-9.]+:(-?[0-9.]+)} $text -> late]} {
        return $late
    }
    error "clock trim: no core_clk arrival at [get_full_name $pin] ($scene): $text"
}

# The tree from clk: each clock net with its driver and its parent net, and each sink (a register's
# clock pin or an SRAM's) under the net that reaches it
proc trim_tree {} {
    set block [ord::get_db_block]
    set root [[$block findBTerm clk] getNet]
    set nets {}
    set queue [list [list $root ""]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net parent
        set queue [lrange $queue 1 end]
        set sinks {}
        set children {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {$pin in {A_CLK B_CLK}} {
                    lappend sinks [iterm_name $iterm]
                }
            } elseif {[passes_through $inst] || ([is_clock_gate $inst] && $pin eq "CLK")} {
                set output [output_iterm $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend children [$inst getName]
                    lappend queue [list [$output getNet] [$net getName]]
                }
            } elseif {[$inst findITerm CLK] eq $iterm} {
                lappend sinks [iterm_name $iterm]
            }
        }
        set driver [expr {$net eq $root ? "clk" : [[net_driver $net] getInst]}]
        dict set nets [$net getName] [dict create driver $driver parent $parent sinks $sinks children $children]
    }
    return $nets
}

proc is_clock_gate {inst} {
    string match sg13g2_*lgcp_* [[$inst getMaster] getName]
}

# A table of the tree, one line a net: name, parent, driver and master, location, and each sink
# with its arrival at both corners
proc trim_dump {nets file} {
    set channel [open $file w]
    dict for {name entry} $nets {
        set driver [dict get $entry driver]
        if {$driver eq "clk"} {
            set master port
            set x 0
            set y 0
            set input {0.0 0.0}
        } else {
            set master [[$driver getMaster] getName]
            lassign [location $driver] x y
            set pin [trim_sta_pin [trim_input $driver]]
            set input [list [trim_arrival $pin slow] [trim_arrival $pin fast]]
            set driver [$driver getName]
        }
        puts $channel [format "net %s %s %s %s %d %d %.4f %.4f" $name [expr {[dict get $entry parent] eq "" ? "-" : [dict get $entry parent]}] \
            $driver $master [expr {int($x)}] [expr {int($y)}] {*}$input]
        foreach sink [dict get $entry sinks] {
            set pin [get_pins $sink]
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found sx sy
            puts $channel [format "sink %s %s %.4f %.4f %d %d" $name $sink [trim_arrival $pin slow] [trim_arrival $pin fast] $sx $sy]
        }
    }
    close $channel
}

# The netlist for the planner, one line an instance: name, master, and each signal pin with its
# direction (i or o) and net number
proc trim_netlist {file} {
    set channel [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                lappend pins [[$iterm getMTerm] getName] i [$net getId]
            } elseif {[$iterm isOutputSignal]} {
                lappend pins [[$iterm getMTerm] getName] o [$net getId]
            }
        }
        if {[llength $pins]} {
            puts $channel "[$inst getName] [[$inst getMaster] getName] $pins"
        }
    }
    close $channel
}

# Pads by their delay at the slow corner in front of a clock buffer's input, measured on this
# layout's leaves with the pad's short wire as a load: two sg13g2_inv_4 0.056 ns, two sg13g2_inv_2
# 0.070, sg13g2_inv_2 and sg13g2_inv_4 0.077, a sg13g2_buf_8 0.097, a sg13g2_buf_2 0.108,
# sg13g2_inv_1 and sg13g2_inv_4 0.118, a sg13g2_buf_4 0.130, the delay cells 0.22 and 0.30 ns.
# Buffers take about 2.4 times their delay at the fast corner, inverter pairs 2.2.
set trim_menu {
    0.056 {sg13g2_inv_4 sg13g2_inv_4}
    0.070 {sg13g2_inv_2 sg13g2_inv_2}
    0.077 {sg13g2_inv_2 sg13g2_inv_4}
    0.097 {sg13g2_buf_8}
    0.108 {sg13g2_buf_2}
    0.118 {sg13g2_inv_1 sg13g2_inv_4}
    0.130 {sg13g2_buf_4}
    0.22 {sg13g2_dlygate4sd1_1}
    0.30 {sg13g2_dlygate4sd2_1}
}

proc trim_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "clock trim: [$inst getName] has no clock input"
}

# A pad in front of a driver's clock input, placed on the driver for the legalizer to move aside
proc trim_pad {inst master} {
    set block [ord::get_db_block]
    set name clock_trim_[incr ::trim_pads]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set input [trim_input $inst]
    set upstream [$input getNet]
    $input disconnect
    $input connect $net
    [output_iterm $pad] connect $net
    [$pad findITerm A] connect $upstream
    place_beside $pad $inst
    trim_wire $net 5.0
    return $pad
}

# Until a new net is routed and extracted, the timer sees the wire that it will have as a load:
# 0.3 fF a micron, the figure of the pads' short routed nets (a pad about 14 um from the buffer it
# drives gave 4.9 fF), over the length given. The timer gives a net's set_load precedence over its
# extracted parasitics, and has no command that takes a load back: a load set to zero left every
# pad's net timed with no wire at all once the layout was extracted (release 1.2's trim read its
# worst pair 16 ps shorter than the clock check on the same layout). So a pad that is kept is laid
# anew before the round's routing, its cell and net created again, which leaves them without a load in
# OpenROAD's timer. The router's timer keeps a load by the net's name, so under the old names the
# estimate stays there; TRIM_PAD_NAMES=fresh keeps the new names.
proc trim_wire {net microns} {
    set_load [expr {0.0003 * $microns}] [get_nets [$net getName]]
    dict set ::trim_loads [$net getName] 1
}

# Each pad whose net still holds an estimated load, created again: a new cell of the same master
# in the same place and a new net, the loads moved over, the old ones removed, the names taken over
proc trim_settle {} {
    if {![info exists ::trim_loads]} return
    if {$::env(TRIM_PAD_NAMES) ni {kept fresh}} {
        error "clock trim: TRIM_PAD_NAMES is $::env(TRIM_PAD_NAMES), not kept or fresh"
    }
    set block [ord::get_db_block]
    set settled 0
    foreach name [dict keys $::trim_loads] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set pad [[net_driver $net] getInst]
        if {![trim_is_pad $pad]} {
            error "clock trim: the estimated net $name is driven by [$pad getName], not a pad"
        }
        set pad_name [$pad getName]
        set fresh [odb::dbInst_create $block [$pad getMaster] ${pad_name}_settled]
        set fresh_net [odb::dbNet_create $block ${name}_settled]
        $fresh_net setSigType CLOCK
        [$fresh findITerm A] connect [[$pad findITerm A] getNet]
        [output_iterm $fresh] connect $fresh_net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $fresh_net
        }
        $fresh setOrient [$pad getOrient]
        $fresh setLocation {*}[$pad getLocation]
        $fresh setPlacementStatus [$pad getPlacementStatus]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        if {$::env(TRIM_PAD_NAMES) eq "kept"} {
            $fresh rename $pad_name
            $fresh_net rename $name
        }
        incr settled
    }
    set ::trim_loads {}
    puts "clock trim: $settled pads laid anew without their estimated loads"
}

# No estimated load may remain once the layout is routed and extracted
proc trim_unload {} {
    if {![info exists ::trim_loads]} return
    set left {}
    foreach name [dict keys $::trim_loads] {
        if {[get_nets -quiet $name] ne ""} {
            lappend left $name
        }
    }
    if {[llength $left]} {
        error "clock trim: [llength $left] nets still hold an estimated load at extraction, first [lindex $left 0]"
    }
    set ::trim_loads {}
}

proc trim_unpad {pad} {
    set upstream [[$pad findITerm A] getNet]
    set net [[output_iterm $pad] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $upstream
    }
    set name [$net getName]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    if {[info exists ::trim_loads]} {
        dict unset ::trim_loads $name
    }
}

# A sink on a net, or else the first below it
proc trim_is_sink {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        return [expr {$pin in {A_CLK B_CLK}}]
    }
    expr {$pin eq "CLK" && ![passes_through $inst] && ![is_clock_gate $inst]}
}

proc trim_sample {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set below {}
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[trim_is_sink $iterm]} {
                return [trim_sta_pin $iterm]
            }
            set output [output_iterm [$iterm getInst]]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend below [$output getNet]
            }
        }
        lappend queue {*}$below
    }
    error "clock trim: no sink below [$net getName]"
}

# A pad behind a net for the net's own sinks (registers' and SRAMs' clock pins), placed at their middle
proc trim_sink_pad {net master} {
    set block [ord::get_db_block]
    set name clock_trim_sinks_[incr ::trim_pads]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![trim_is_sink $iterm]} continue
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        $iterm disconnect
        $iterm connect $output
    }
    if {!$count} {
        error "clock trim: [$net getName] has no sink of its own"
    }
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $output
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    $pad setLocation [expr {int($x)}] [expr {int($y)}]
    $pad setPlacementStatus PLACED
    # A star from the middle, at the tree's measured share of wire to the sinks
    set length 5.0
    set dbu [$block getDbUnitsPerMicron]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found sink_x sink_y
        set length [expr {$length + 0.7 * (abs($sink_x - $x) + abs($sink_y - $y)) / $dbu}]
    }
    trim_wire $output $length
    return $pad
}

# The pads of a slot, taken out: those in front of a driver, or those behind a net for its sinks
proc trim_is_pad {inst} {
    string match clock_trim_* [$inst getName]
}

proc trim_clear_driver {inst} {
    set removed 0
    while 1 {
        set upstream [[trim_input $inst] getNet]
        set driver [[net_driver $upstream] getInst]
        if {![trim_is_pad $driver]} break
        trim_unpad $driver
        incr removed
    }
    return $removed
}

proc trim_clear_sinks {net} {
    set removed 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set chain {}
        set inst [$iterm getInst]
        while {$inst ne "" && [trim_is_pad $inst]} {
            lappend chain $inst
            if {[string match clock_trim_sinks_* [$inst getName]]} break
            set next ""
            foreach load [[[output_iterm $inst] getNet] getITerms] {
                if {![$load isOutputSignal]} {
                    set next [$load getInst]
                }
            }
            set inst $next
        }
        if {[llength $chain] && [string match clock_trim_sinks_* [[lindex $chain end] getName]]} {
            foreach pad [lreverse $chain] {
                trim_unpad $pad
                incr removed
            }
        }
    }
    return $removed
}

# Pads for each entry of a plan. A slot's pads from earlier rounds are taken out first. In front of a
# driver, every chain of up to two entries of the menu that comes within 0.06 ns of the delay asked
# for is tried (the tree's own cells keep their sizes, since a new size would move the delay of
# every net beside them too); behind a net, a sg13g2_buf_4 or sg13g2_buf_8 drives the sinks, with
# up to one pad in front of it. Each try is timed at a sink below at both corners, and the one
# nearest the delay asked for is kept (the fast corner's miss counting at the slow corner's scale,
# half as much), if it comes nearer than none. A try is timed from the input of its first cell:
# the wire that led to the driver's input leads to the pad's once it is routed, but the timer
# estimates that wire anew until the layout is extracted again.
set trim_ratio 2.35
set trim_overshoot 0.04
set trim_least 0.05
proc trim_delay {sample reference} {
    list [expr {[trim_arrival $sample slow] - [trim_arrival $reference slow]}] \
        [expr {[trim_arrival $sample fast] - [trim_arrival $reference fast]}]
}

proc trim_error {before sample reference want} {
    global trim_ratio trim_overshoot
    lassign [trim_delay $sample $reference] slow fast
    set slow [expr {$slow - [lindex $before 0]}]
    set fast [expr {$fast - [lindex $before 1]}]
    # A delay past the one asked for cannot be taken back by a later round, so a try that gives
    # more than the allowance over it counts as no better than none
    if {$slow > $want + $trim_overshoot} {
        return [expr {1e9}]
    }
    expr {abs($slow - $want) + 0.5 * $trim_ratio * abs($fast - $want / $trim_ratio)}
}

proc trim_sta_pin {iterm} {
    get_pins [iterm_name $iterm]
}

proc trim_apply {plan additive} {
    global trim_menu trim_least
    set block [ord::get_db_block]
    set chains {}
    foreach {delay chain} $trim_menu {
        lappend chains [list $delay $chain]
        foreach {second_delay second} $trim_menu {
            if {$second_delay >= $delay && $delay + $second_delay <= 0.45} {
                lappend chains [list [expr {$delay + $second_delay}] [concat $chain $second]]
            }
        }
    }
    set channel [open $plan]
    set added 0
    set removed 0
    while {[gets $channel line] >= 0} {
        lassign $line kind net driver want
        set inst [$block findInst $driver]
        set db_net [$block findNet $net]
        if {$inst eq "NULL" || $db_net eq "NULL"} {
            error "clock trim: no net $net driven by $driver"
        }
        if {$additive} {
            # pads go on top of those there are
        } elseif {$kind eq "driver"} {
            incr removed [trim_clear_driver $inst]
        } else {
            incr removed [trim_clear_sinks $db_net]
        }
        if {$want < $trim_least} {
            puts [format "clock trim: %-6s %-30s asks %.3f ns: none" $kind $net $want]
            continue
        }
        set best {}
        set best_error [expr {1.5 * $want}]
        if {$kind eq "driver"} {
            set sample [trim_sample [[output_iterm $inst] getNet]]
            set before [trim_delay $sample [trim_sta_pin [trim_input $inst]]]
            foreach entry $chains {
                lassign $entry total chain
                if {abs($total - $want) > 0.06} continue
                set pads [lmap master $chain {trim_pad $inst $master}]
                set error [trim_error $before $sample [trim_sta_pin [[lindex $pads 0] findITerm A]] $want]
                foreach pad [lreverse $pads] {
                    trim_unpad $pad
                }
                if {$error < $best_error} {
                    set best [list $chain]
                    set best_error $error
                }
            }
            foreach master [lindex $best 0] {
                trim_pad $inst $master
                incr added
            }
        } else {
            set sample [trim_sample $db_net]
            foreach last {sg13g2_buf_4 sg13g2_buf_8} {
                foreach first {{} sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
                    set pad [trim_sink_pad $db_net $last]
                    set pads [list $pad]
                    if {$first ne ""} {
                        lappend pads [trim_pad $pad $first]
                    }
                    set error [trim_error {0.0 0.0} $sample [trim_sta_pin [[lindex $pads end] findITerm A]] $want]
                    foreach one [lreverse $pads] {
                        trim_unpad $one
                    }
                    if {$error < $best_error} {
                        set best [list $last $first]
                        set best_error $error
                    }
                }
            }
            if {[llength $best]} {
                lassign $best last first
                set pad [trim_sink_pad $db_net $last]
                incr added
                if {$first ne ""} {
                    trim_pad $pad $first
                    incr added
                }
            }
        }
        puts [format "clock trim: %-6s %-30s asks %.3f ns: %s (off by %.3f)" $kind $net $want \
            [expr {[llength $best] ? [join $best] : "none"}] $best_error]
    }
    close $channel
    puts "clock trim: $removed pads taken out"
    return $added
}

# Setup and hold of both modes at both corners, into the log and the metrics file
proc trim_report {tag} {
    global out
    set metrics [open $out/metrics.txt a]
    foreach scene {slow fast shift_slow shift_fast} {
        set line [format "%s setup_wns_ns %s %.3f setup_tns_ns %.3f hold_wns_ns %.3f" $tag $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
        puts "clock trim: $line"
        puts $metrics $line
    }
    close $metrics
}

# The tree and the netlist as the planner reads them, and its plan
proc trim_plan {tag additive} {
    global out trim_related trim_macro trim_related_added trim_macro_added trim_ratio
    trim_netlist $out/netlist_$tag.txt
    trim_dump [trim_tree] $out/tree_$tag.txt
    if {$additive} {
        set bounds [list --related {*}$trim_related_added --macro {*}$trim_macro_added --additive]
    } else {
        set bounds [list --related {*}$trim_related --macro {*}$trim_macro]
    }
    exec python3 flow/clock_trim.py $out/tree_$tag.txt $out/netlist_$tag.txt $out/plan_$tag.txt \
        {*}$bounds --ratio $trim_ratio > $out/plan_$tag.log
    set text [string trim [exec cat $out/plan_$tag.log]]
    puts $text
    if {![regexp {clock trim: score ([0-9.]+)} $text -> score]} {
        error "clock trim: the planner gave no score ($out/plan_$tag.log)"
    }
    return $score
}

# Rounds of plan, pads, hold repair and incremental routing, each timed on sign-off's parasitics
# freshly extracted. Pads and the hold repair's cells go where fill and decap stood; these are laid
# again before detailed routing, and only the nets at new or moved cells are routed again. The first
# round plans on the tree as routed; the later ones add pads to the tree as it stands, for what the
# routing left, and a round that leaves the worst pair further from our bounds than before is taken
# back, wires and all, and ends the trim. The stage's driver gives trim_round_open and
# trim_round_close, which keep or take back what was done since the round opened.
proc trim_clock_tree {} {
    global out trim_rounds trim_hold_margin
    set block [ord::get_db_block]
    set ::trim_pads 0
    file delete $out/metrics.txt
    trim_parasitics extracted_0
    trim_report extracted_0
    set score [trim_plan round_0 0]
    for {set round 0} {$round < $trim_rounds} {incr round} {
        if {[file size $out/plan_round_$round.txt] == 0} {
            break
        }
        trim_round_open
        set locations {}
        foreach inst [$block getInsts] {
            dict set locations [$inst getName] [$inst getLocation]
        }
        global_route -start_incremental
        remove_fillers
        puts "clock trim: round $round, [trim_apply $out/plan_round_$round.txt [expr {$round > 0}]] pads"
        repair_timing -hold -hold_margin $trim_hold_margin
        detailed_placement
        trim_settle
        set touched {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] $net
                }
            }
        }
        dict for {name net} $touched {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "clock trim: round $round, [dict size $touched] nets at new or moved cells routed again"
        global_route -end_incremental -congestion_report_file $out/congestion_$round.rpt
        filler_placement -prefix FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        detailed_route -output_drc $out/route_drc.rpt
        if {[fill_supply_gaps $out/route_drc.rpt]} {
            detailed_route -output_drc $out/route_drc.rpt
        }
        set next [expr {$round + 1}]
        trim_parasitics extracted_$next
        set new_score [trim_plan round_$next 1]
        if {$new_score >= $score} {
            trim_round_close 0
            puts [format "clock trim: round %d taken back (score %.3f against %.3f before it)" $round $new_score $score]
            break
        }
        trim_round_close 1
        trim_report extracted_$next
        puts [format "clock trim: round %d kept, score %.3f" $round $new_score]
        set score $new_score
    }
    puts [format "clock trim: final score %.3f (1 is our bounds)" $score]
}
