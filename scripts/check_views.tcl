# Hand-off views read as a chip top level reads them, against the block's sign-off and routed layout

source [file join [file dirname [info script]] layout_views.tcl]
package require json

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set case_dir $root/tests/cases/views_top
set modes {func shift}
set corners {slow fast}

# Tolerance on each slack, top against the block timed flat on the same parasitics. Sign-off gives
# port paths no clock reconvergence credit (the budgets count from a reference register, not from
# the launching or capturing one), and the top takes the block's derates on the models' delay arcs
# as sign-off takes them on every cell and net. What still differs is the models' tables: an arc is
# interpolated between the load and slew points at which it was written, where flat timing computes
# it for the port's own load and slew. A model may read a port a little more pessimistic than the
# block does, never much more optimistic.
set optimistic_limit 0.010
set pessimistic_limit 0.025

# The project's own timing of the block must read what sign-off read: the reference register and
# its mean arrival, and each port that sign-off's listing gives
set agreement 0.001

# rst_n has no budget at the top: it is asynchronous, and the block bounds it inside
set asynchronous_inputs {rst_n}

# Clock of each mode, as the block's constraints name it
set mode_clock {func core_clk shift scan_clk}

# Cell and macro Liberty of one corner, as the flow and sign-off read them
proc corner_liberty {corner} {
    global platform macro_masters
    set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
    set files [list $platform/lib/[dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner].lib]
    foreach master $macro_masters {
        lappend files [macro_view lib ${master}_$suffix.lib]
    }
    return $files
}

# Block session: the routed block in one mode at one corner, timed flat on the delivered parasitics
# of that corner with the constraints that sign-off reads, as sign-off times it. Writes each port's
# slack, the reference register of the budgets with its early and late clock arrival, and the mean.
proc time_block {} {
    global root mode_clock
    lassign $::env(VIEWS_SESSION) - mode corner
    foreach file [corner_liberty $corner] {
        read_liberty $file
    }
    read_layout VIEWS_DEF
    read_spef [input_file VIEWS_SPEF]
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $root/constraints/$mode.sdc

    set clock [dict get $mode_clock $mode]
    set reference [at_mean_arrival $clock]
    if {[lsearch -exact $reference -reference_pin] < 0} {
        error "at_mean_arrival $clock gave no reference register: $reference"
    }
    set pin [lindex $reference end]
    set out [open $::env(VIEWS_OUT) w]
    puts $out [join [list reference [get_full_name $pin] [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise] [mean_clock_arrival $clock]] \t]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ni {input output}} {
            continue
        }
        puts $out [join [list port $name [sta::port_direction $port] [get_property $port slack_max] \
            [get_property $port slack_min] [sta::pin_sim_logic_value [sta::find_pin $name]]] \t]
    }
    close $out
}

# Top session: the stand-in top level in one mode at one corner, per-port slack into a file
proc time_top {} {
    global case_dir
    set mode [lindex $::env(VIEWS_SESSION) 1]
    read_liberty $::env(VIEWS_CELL_LIBERTY)
    read_liberty [input_file VIEWS_MODEL]
    foreach lef [lrange [lef_files] 0 1] {
        read_lef $lef
    }
    read_lef [input_file VIEWS_LEF]
    read_verilog $case_dir/views_top.v
    link_design views_top
    if {[[ord::get_db_block] findInst u_block] eq "NULL"} {
        error "views_top: no instance u_block"
    }

    set ::block_clock_early $::env(VIEWS_CLOCK_EARLY)
    set ::block_clock_late $::env(VIEWS_CLOCK_LATE)
    read_sdc $case_dir/views_top_$mode.sdc

    set out [open $::env(VIEWS_OUT) w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        set pin [sta::find_pin $name]
        puts $out [join [list port $name [sta::port_direction $port] $setup $hold \
            [sta::pin_sim_logic_value $pin]] \t]
    }
    sta::with_output_to_variable text {report_check_types -min_period -verbose -digits 6}
    if {![regexp {Pin: u_block/clk\n[^P]*?\s([-0-9.]+)\s+slack} $text -> slack]} {
        error "no minimum period check on u_block/clk"
    }
    puts $out [join [list period u_block/clk $slack] \t]
    close $out
}

if {[info exists ::env(VIEWS_SESSION)]} {
    if {[lindex $::env(VIEWS_SESSION) 0] eq "block"} {
        time_block
    } else {
        time_top
    }
    exit 0
}

foreach name {VIEWS_DIR VIEWS_DEF VIEWS_REPORT VIEWS_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set views_dir $::env(VIEWS_DIR)
foreach file [list $views_dir/rubellite_tpe.lef $views_dir/rubellite_tpe_slow.lib $views_dir/rubellite_tpe_fast.lib \
        $views_dir/rubellite_tpe_slow.spef $views_dir/rubellite_tpe_fast.spef $case_dir/views_top.v \
        $case_dir/views_top_func.sdc $case_dir/views_top_shift.sdc] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "$file is missing or empty"
    }
}
set report [input_file VIEWS_REPORT]
file mkdir $::env(VIEWS_WORK)
set failures {}

proc fail {text} {
    lappend ::failures $text
}

# Sign-off figures: worst slack per mode and corner from the report, and the per-endpoint listing
# of each timing run beside it for the ports
set channel [open $report]
set signoff_run [json::json2dict [read $channel]]
close $channel
set figures [dict get $signoff_run figures]

# The sign-off run must have read this layout
set def_hash [lindex [exec sha256sum [input_file VIEWS_DEF]] 0]
set read_as [lmap {path hash} [dict get $signoff_run inputs] {expr {$hash eq $def_hash ? $path : [continue]}}]
if {[llength $read_as]} {
    puts "layout $::env(VIEWS_DEF), read by that sign-off run as [join $read_as {, }]"
} else {
    fail "$::env(VIEWS_DEF) is not among the inputs of $report"
}

proc signoff_corner {mode corner} {
    set found {}
    foreach key [dict keys $::figures setup_slack_${mode}_${corner}_*_ns] {
        regexp "^setup_slack_${mode}_(${corner}_.*)_ns\$" $key -> name
        lappend found $name
    }
    if {[llength $found] != 1} {
        error "[input_file VIEWS_REPORT]: [llength $found] figures of setup slack for $mode at a $corner corner"
    }
    return [lindex $found 0]
}

# A listing row is: slack, max or min, check, port flag, slack in ns, endpoint, startpoint. Setup
# and recovery rows count as setup, hold and removal rows as hold. The reference row gives the
# budgets' register and its mean arrival.
proc read_listing {file} {
    set listing [dict create reference {} rows {}]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            slack {
                lassign $fields -> side check flag slack endpoint startpoint
                if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack]} {
                    error "$file: unreadable slack line: $line"
                }
                dict lappend listing rows [list $side $check $slack $endpoint $startpoint]
            }
            reference {
                if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
                    error "$file: unreadable reference line: $line"
                }
                dict lappend listing reference [lrange $fields 2 3]
            }
        }
    }
    close $channel
    if {[llength [dict get $listing reference]] != 1} {
        error "$file: [llength [dict get $listing reference]] reference arrivals, not one"
    }
    if {![llength [dict get $listing rows]]} {
        error "$file: no slack lines"
    }
    return $listing
}

# Per port: the worst row that ends at an output or starts at an input. Also the worst setup row
# between two pins inside, for the model's minimum period.
proc block_slacks {listing ports} {
    set slacks {}
    set inside ""
    foreach row [dict get $listing rows] {
        lassign $row side check slack endpoint startpoint
        set key [expr {$side eq "max" ? "setup" : "hold"}]
        set touched 0
        foreach pin [list $endpoint $startpoint] {
            if {[dict exists $ports $pin]} {
                set touched 1
                if {![dict exists $slacks $pin $key] || $slack < [dict get $slacks $pin $key]} {
                    dict set slacks $pin $key $slack
                }
            }
        }
        if {!$touched && $check eq "setup" && ($inside eq "" || $slack < $inside)} {
            set inside $slack
        }
    }
    dict set slacks "" inside $inside
    return $slacks
}

# A session's file: reference, port and period lines
proc read_session {file} {
    set ports {}
    set period ""
    set reference {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            port {
                lassign $fields -> name direction setup hold value
                if {[llength $fields] != 6} {
                    error "$file: unreadable line: $line"
                }
                dict set ports $name [dict create direction $direction setup $setup hold $hold value $value]
            }
            period {
                set period [lindex $fields 2]
            }
            reference {
                if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 2]] \
                        || ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]]} {
                    error "$file: unreadable line: $line"
                }
                set reference [lrange $fields 1 4]
            }
            default {
                error "$file: unreadable line: $line"
            }
        }
    }
    close $channel
    if {![dict size $ports]} {
        error "$file: no port"
    }
    return [list $ports $period $reference]
}

proc figure {value} {
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

proc cell {value} {
    if {$value eq ""} {
        return [format %8s -]
    }
    return [format %8.3f $value]
}

# Run one session of this script; on failure show the log's end
proc session {label environment log} {
    global script
    set command [list env {*}$environment openroad -no_splash -threads 1 -exit $script]
    if {[catch {exec {*}$command > $log 2>@1}]} {
        set channel [open $log]
        set text [read $channel]
        close $channel
        puts [join [lrange [split [string trimright $text] \n] end-15 end] \n]
        error "$label: the session failed (log $log)"
    }
}

# Top against block: both present and inside the window, or both absent
proc judge {top block} {
    global optimistic_limit pessimistic_limit
    if {$top eq "" && $block eq ""} {
        return [list "" ""]
    }
    if {$top eq "" || $block eq ""} {
        return [list "" [expr {$top eq "" ? "untimed at the top" : "untimed in the block"}]]
    }
    set difference [expr {$top - $block}]
    if {$difference > $optimistic_limit} {
        return [list $difference "model optimistic by more than [format %.3f $optimistic_limit] ns"]
    }
    if {$difference < -$pessimistic_limit} {
        return [list $difference "model pessimistic by more than [format %.3f $pessimistic_limit] ns"]
    }
    return [list $difference ""]
}

set platform_lib $platform/lib
set timing_dir [file join [file dirname $report] timing]
set summary {}
foreach mode $modes {
    foreach corner $corners {
        set signoff [signoff_corner $mode $corner]
        set listing_file $timing_dir/$mode/$signoff/sta.tsv
        if {![file isfile $listing_file]} {
            error "$listing_file is missing"
        }
        set listing [read_listing $listing_file]
        lassign [lindex [dict get $listing reference] 0] signoff_reference signoff_mean

        # The block, timed flat on this corner's delivered parasitics
        set block_out $::env(VIEWS_WORK)/block_${mode}_$corner.tsv
        file delete $block_out
        session "$mode $corner block" [list "VIEWS_SESSION=block $mode $corner" VIEWS_DEF=$::env(VIEWS_DEF) \
            VIEWS_SPEF=$views_dir/rubellite_tpe_$corner.spef VIEWS_OUT=$block_out] \
            $::env(VIEWS_WORK)/block_${mode}_$corner.log
        lassign [read_session $block_out] block_ports - block_reference
        lassign $block_reference reference clock_early clock_late mean
        if {$reference ne $signoff_reference} {
            fail "$mode $corner: the block's reference register is $reference, sign-off's $signoff_reference"
        }
        if {abs($mean - $signoff_mean) > $agreement} {
            fail "$mode $corner: the block's mean clock arrival is [format %.4f $mean] ns, sign-off's [format %.4f $signoff_mean] ns"
        }

        # The top, from the views alone, its budgets counted from that register's arrival
        set cell_liberty $platform_lib/sg13g2_stdcell_$signoff.lib
        if {![file isfile $cell_liberty]} {
            error "$cell_liberty is missing"
        }
        set top_out $::env(VIEWS_WORK)/${mode}_$corner.tsv
        file delete $top_out
        session "$mode $corner top" [list "VIEWS_SESSION=top $mode $corner" VIEWS_CELL_LIBERTY=$cell_liberty \
            VIEWS_MODEL=$views_dir/rubellite_tpe_$corner.lib VIEWS_LEF=$views_dir/rubellite_tpe.lef \
            VIEWS_CLOCK_EARLY=$clock_early VIEWS_CLOCK_LATE=$clock_late VIEWS_OUT=$top_out] \
            $::env(VIEWS_WORK)/${mode}_$corner.log
        lassign [read_session $top_out] top_ports top_period
        if {![string is double -strict $top_period]} {
            error "$top_out: no minimum period figure"
        }
        set listed [block_slacks $listing $top_ports]

        puts ""
        puts [format "%s mode, %s corner (sign-off corner %s): budgets count from %s at %.3f ns (early), %.3f ns (late)" \
            $mode $corner $signoff $reference $clock_early $clock_late]
        puts [format "sign-off worst over every path: setup %.3f ns, hold %.3f ns; window: top less block from %.3f to %+.3f ns" \
            [dict get $figures setup_slack_${mode}_${signoff}_ns] [dict get $figures hold_slack_${mode}_${signoff}_ns] \
            -$pessimistic_limit $optimistic_limit]
        puts [format "%-18s %-6s %8s %8s %8s %8s  %8s %8s %8s %8s  %s" port dir top block diff sign-off \
            top block diff sign-off ""]
        puts [format "%-18s %-6s %35s  %35s" "" "" "---------------- setup --------------" \
            "---------------- hold ---------------"]
        set compared 0
        set listed_count 0
        set range {}
        foreach name [lsort -dictionary [dict keys $top_ports]] {
            if {$name eq "clk"} {
                continue
            }
            if {![dict exists $block_ports $name]} {
                fail "$mode $corner $name: a port of the top but not of the block"
                continue
            }
            set direction [dict get $top_ports $name direction]
            set notes {}
            set line [format "%-18s %-6s" $name $direction]
            set value [dict get $top_ports $name value]
            set block_value [dict get $block_ports $name value]
            if {$value in {0 1} || $block_value in {0 1}} {
                if {$value ne $block_value} {
                    fail "$mode $corner $name: held at $value at the top and at $block_value in the block"
                }
                puts "$line held at $value in this mode, untimed on both sides"
                continue
            }
            foreach key {setup hold} {
                set top [figure [dict get $top_ports $name $key]]
                set block [figure [dict get $block_ports $name $key]]
                set signed [expr {[dict exists $listed $name $key] ? [dict get $listed $name $key] : ""}]

                # The block's own timing against sign-off's listing: equal at an output, where the
                # listing has the worst path into the port; at an input the listing has the worst
                # path into each register, so the port's worst is no later than its rows
                if {$signed ne ""} {
                    incr listed_count
                    if {$block eq ""} {
                        fail "$mode $corner $name $key: untimed in the block, [format %.3f $signed] ns at sign-off"
                    } elseif {$direction eq "output" && abs($block - $signed) > $agreement} {
                        fail "$mode $corner $name $key: block [format %.4f $block] ns, sign-off [format %.4f $signed] ns"
                    } elseif {$direction eq "input" && $block > $signed + $agreement} {
                        fail "$mode $corner $name $key: block [format %.4f $block] ns above sign-off's row [format %.4f $signed] ns"
                    }
                } elseif {$direction eq "output" && $block ne ""} {
                    fail "$mode $corner $name $key: timed in the block but not in the sign-off listing"
                }

                if {$name in $::asynchronous_inputs && $top eq ""} {
                    append line " [cell ""] [cell $block] [cell ""] [cell $signed] "
                    if {$block ne ""} {
                        lappend notes "$key: asynchronous, bounded inside the block, not compared"
                    }
                    continue
                }
                lassign [judge $top $block] difference verdict
                append line " [cell $top] [cell $block] [cell $difference] [cell $signed] "
                if {$difference ne ""} {
                    incr compared
                    set range_key "$direction $key"
                    if {![dict exists $range $range_key]} {
                        dict set range $range_key [list $difference $difference]
                    }
                    lassign [dict get $range $range_key] low high
                    dict set range $range_key [list [expr {min($low, $difference)}] [expr {max($high, $difference)}]]
                }
                if {$verdict ne ""} {
                    lappend notes "$key: $verdict"
                    fail "$mode $corner $name $key: $verdict (top [figure $top], block [figure $block])"
                }
            }
            puts "$line [join $notes {; }]"
        }

        # The model's minimum period against the worst setup between two pins inside the block
        set inside [figure [dict get $listed "" inside]]
        lassign [judge [figure $top_period] $inside] difference verdict
        puts [format "%-25s %s %s %s  %s" "clk minimum period" [cell [figure $top_period]] [cell $inside] \
            [cell $difference] $verdict]
        if {$verdict ne ""} {
            fail "$mode $corner minimum period: $verdict"
        }
        puts "$compared figures compared with the block; $listed_count of them also in the sign-off listing"
        foreach {range_key bounds} $range {
            puts [format "  %-13s top less block %+.3f to %+.3f ns" $range_key {*}$bounds]
            dict set summary "$mode $corner $range_key" $bounds
        }
        if {!$compared} {
            fail "$mode $corner: no port figure compared"
        }
    }
}

# Abstract against the routed layout: outline, and each pin's direction, use, sides, layers and
# rectangles, measured from the outline's lower left corner
set block [read_layout VIEWS_DEF]
read_lef $views_dir/rubellite_tpe.lef
set master [[ord::get_db] findMaster rubellite_tpe]
if {$master eq "NULL"} {
    error "$views_dir/rubellite_tpe.lef: no macro rubellite_tpe"
}
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set die_width [expr {[$die xMax] - $die_x}]
set die_height [expr {[$die yMax] - $die_y}]
puts ""
puts [format "outline: abstract %.3f x %.3f um, layout %.3f x %.3f um" [microns [$master getWidth]] \
    [microns [$master getHeight]] [microns $die_width] [microns $die_height]]
if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
    fail "abstract SIZE differs from the layout's DIEAREA"
}

proc sides {shapes} {
    global die_width die_height
    set found {}
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$x1 == 0} {lappend found W}
        if {$x2 == $die_width} {lappend found E}
        if {$y1 == 0} {lappend found S}
        if {$y2 == $die_height} {lappend found N}
    }
    set found [lsort -unique $found]
    return [expr {[llength $found] ? [join $found +] : "inside"}]
}

proc in_microns {shape} {
    lassign $shape layer x1 y1 x2 y2
    format "%s (%.3f %.3f) (%.3f %.3f)" $layer [microns $x1] [microns $y1] [microns $x2] [microns $y2]
}

set abstract {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box isVia]} {
                error "abstract pin [$mterm getName]: a via in its port, which this check does not compare"
            }
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set abstract [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
set layout {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $die_x}] \
                [expr {[$box yMin] - $die_y}] [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
        }
    }
    dict set layout [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}

set pin_problems {}
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $abstract] [dict keys $layout]]]] {
    if {![dict exists $abstract $name]} {
        lappend pin_problems "$name: in the layout only"
        continue
    }
    if {![dict exists $layout $name]} {
        lappend pin_problems "$name: in the abstract only"
        continue
    }
    lassign [dict get $abstract $name] direction use shapes
    lassign [dict get $layout $name] layout_direction layout_use layout_shapes
    if {$direction ne $layout_direction} {
        lappend pin_problems "$name: direction $direction in the abstract, $layout_direction in the layout"
    }
    if {$use ne $layout_use} {
        lappend pin_problems "$name: use $use in the abstract, $layout_use in the layout"
    }
    if {[sides $shapes] ne [sides $layout_shapes]} {
        lappend pin_problems "$name: side [sides $shapes] in the abstract, [sides $layout_shapes] in the layout"
    }
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set layout_layers [lsort -unique [lmap shape $layout_shapes {lindex $shape 0}]]
    if {$layers ne $layout_layers} {
        lappend pin_problems "$name: layers $layers in the abstract, $layout_layers in the layout"
    }
    if {$shapes ne $layout_shapes} {
        set moved [lmap shape $shapes {expr {$shape in $layout_shapes ? [continue] : [in_microns $shape]}}]
        set missing [lmap shape $layout_shapes {expr {$shape in $shapes ? [continue] : [in_microns $shape]}}]
        lappend pin_problems "$name: rectangles differ, abstract only [join [lrange $moved 0 1] {, }],\
            layout only [join [lrange $missing 0 1] {, }]"
    }
}

# Pins by side and layer, for the record
set tally {}
dict for {name entry} $abstract {
    set shapes [lindex $entry 2]
    dict incr tally "[sides $shapes] [join [lsort -unique [lmap shape $shapes {lindex $shape 0}]] +]"
}
puts "pins: [dict size $abstract] in the abstract, [dict size $layout] in the layout;\
    by side and layer: [join [lmap {key count} [lsort -stride 2 $tally] {format "%s %d" $key $count}] {, }]"
foreach problem $pin_problems {
    fail "pin $problem"
}

puts ""
if {[llength $failures]} {
    foreach problem $failures {
        puts "  $problem"
    }
    puts "check_views: FAIL, problems: [llength $failures]"
    exit 1
}
puts "check_views: pass, the models' port slacks at the top within [format %.3f $pessimistic_limit] ns below and\
    [format %.3f $optimistic_limit] ns above the block's on the same parasitics in both modes at both corners, the block's\
    own timing equal to sign-off's, abstract pins and outline equal to the layout's"
