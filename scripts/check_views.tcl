# Hand-off views read as a chip top level reads them, against the block's sign-off and routed layout

source [file join [file dirname [info script]] layout_views.tcl]
package require json

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set case_dir $root/tests/cases/views_top
set modes {func shift}
set corners {slow fast}

# Tolerance on each slack, top against block, for one mode and corner. write_timing_model keeps
# the block's arcs but not how the driver meets the port's wire, nor the reconvergence credit
# between a port's register and the one that the budgets count from. That is the fixed part, and
# is what the model showed against the same layout timed flat on the same parasitics. The models
# are built on the layout flow's SPEF, one RC corner for both, while sign-off extracts each corner
# with its wire capacitance 12% above or below nominal, and the flow's own extraction lies a few
# percent off nominal besides. A path inside the block then moves by up to 15% of its delay. The
# longest such path that a port's slack depends on is taken as sign-off's longest clock to output.
set fixed_tolerance 0.050
set extraction_share 0.15

# rst_n has no budget at the top: it is asynchronous, and the block bounds it inside
set asynchronous_inputs {rst_n}

# Timing session: the top level in one mode at one corner, per-port slack into a file
proc time_top {} {
    global case_dir
    set mode [lindex $::env(VIEWS_SESSION) 0]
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
        set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        puts $out [join [list port $name [sta::port_direction $port] $setup $hold \
            [sta::pin_sim_logic_value $pin] $early $late] \t]
    }
    sta::with_output_to_variable text {report_check_types -min_period -verbose -digits 6}
    if {![regexp {Pin: u_block/clk\n[^P]*?\s([-0-9.]+)\s+slack} $text -> slack]} {
        error "no minimum period check on u_block/clk"
    }
    puts $out [join [list period u_block/clk $slack] \t]
    close $out
}

if {[info exists ::env(VIEWS_SESSION)]} {
    time_top
    exit 0
}

foreach name {VIEWS_DIR VIEWS_DEF VIEWS_REPORT VIEWS_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set views_dir $::env(VIEWS_DIR)
foreach file [list $views_dir/rubellite_tpe.lef $views_dir/rubellite_tpe_slow.lib \
        $views_dir/rubellite_tpe_fast.lib $case_dir/views_top.v $case_dir/views_top_func.sdc \
        $case_dir/views_top_shift.sdc] {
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
# and recovery rows count as setup, hold and removal rows as hold.
proc read_listing {file} {
    set listing [dict create reference {} derate {} rows {}]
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
                dict lappend listing reference [lindex $fields 3]
            }
            sdc {
                if {[lindex $fields 1] eq "set_timing_derate"} {
                    dict lappend listing derate [lrange $fields 2 end]
                }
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

# The budgets' register is reached through the clock tree, which carries the block's derates.
# The listing gives its mean arrival, so early and late are that times the early and late derate.
proc reference_arrival {listing file} {
    set factors {early {} late {}}
    foreach row [dict get $listing derate] {
        set value [lindex $row end]
        set options [lrange $row 0 end-1]
        set side [string range [lindex $options 0] 1 end]
        if {$side ni {early late} || ![string is double -strict $value]} {
            error "$file: unreadable derate: $row"
        }
        if {[llength [lsearch -all -inline -not -regexp [lrange $options 1 end] {^-(cell_delay|net_delay)$}]]} {
            continue
        }
        dict lappend factors $side $value
    }
    set mean [lindex [dict get $listing reference] 0]
    set arrival {}
    foreach side {early late} {
        set values [lsort -unique -real [dict get $factors $side]]
        if {[llength $values] > 1} {
            error "$file: $side derates differ between cells and nets ($values)"
        }
        if {![llength $values]} {
            set values 1.0
        }
        lappend arrival [expr {$mean * [lindex $values 0]}]
    }
    return $arrival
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

proc top_slacks {file} {
    set ports {}
    set period ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            port {
                lassign $fields -> name direction setup hold value early late
                if {[llength $fields] != 8} {
                    error "$file: unreadable line: $line"
                }
                dict set ports $name [dict create direction $direction setup $setup hold $hold value $value \
                    early $early late $late]
            }
            period {
                set period [lindex $fields 2]
            }
            default {
                error "$file: unreadable line: $line"
            }
        }
    }
    close $channel
    if {![dict size $ports] || ![string is double -strict $period]} {
        error "$file: no port or no minimum period figure"
    }
    return [list $ports $period]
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

# Compare one figure: both present and within tolerance, or both absent
proc judge {top block tolerance} {
    if {$top eq "" && $block eq ""} {
        return [list "" ""]
    }
    if {$top eq "" || $block eq ""} {
        return [list "" [expr {$top eq "" ? "untimed at the top" : "not in the sign-off listing"}]]
    }
    set difference [expr {$top - $block}]
    if {abs($difference) > $tolerance} {
        return [list $difference "differs by more than [format %.3f $tolerance] ns"]
    }
    return [list $difference ""]
}

set platform_lib $platform/lib
set timing_dir [file join [file dirname $report] timing]
foreach mode $modes {
    foreach corner $corners {
        set signoff [signoff_corner $mode $corner]
        set listing_file $timing_dir/$mode/$signoff/sta.tsv
        if {![file isfile $listing_file]} {
            error "$listing_file is missing"
        }
        set listing [read_listing $listing_file]
        lassign [reference_arrival $listing $listing_file] clock_early clock_late

        set cell_liberty $platform_lib/sg13g2_stdcell_$signoff.lib
        if {![file isfile $cell_liberty]} {
            error "$cell_liberty is missing"
        }
        set out $::env(VIEWS_WORK)/${mode}_$corner.tsv
        file delete $out
        set session [list "VIEWS_SESSION=$mode $corner" VIEWS_CELL_LIBERTY=$cell_liberty \
            VIEWS_MODEL=$views_dir/rubellite_tpe_$corner.lib VIEWS_LEF=$views_dir/rubellite_tpe.lef \
            VIEWS_CLOCK_EARLY=$clock_early VIEWS_CLOCK_LATE=$clock_late VIEWS_OUT=$out]
        set log $::env(VIEWS_WORK)/${mode}_$corner.log
        set command [list env {*}$session openroad -no_splash -threads 1 -exit $script]
        if {[catch {exec {*}$command > $log 2>@1}]} {
            set channel [open $log]
            set text [read $channel]
            close $channel
            puts [join [lrange [split [string trimright $text] \n] end-15 end] \n]
            error "$mode $corner: the top-level session failed (log $log)"
        }
        lassign [top_slacks $out] top_ports top_period
        set block [block_slacks $listing $top_ports]
        # Both sides see the same budget at an output, so sign-off's clock to output is the top's
        # arrival less the difference in slack
        set longest 0.0
        dict for {name port} $top_ports {
            set late [figure [dict get $port late]]
            set setup [figure [dict get $port setup]]
            if {[dict get $port direction] eq "output" && $late ne "" && $setup ne "" \
                    && [dict exists $block $name setup]} {
                set longest [expr {max($longest, $late + $setup - [dict get $block $name setup])}]
            }
        }
        if {$longest <= 0} {
            error "$mode $corner: no clock to output at the top"
        }
        set tolerance [expr {$fixed_tolerance + $extraction_share * $longest}]

        puts ""
        puts [format "%s mode, %s corner (sign-off corner %s): budgets count from %.3f ns (early), %.3f ns (late)" \
            $mode $corner $signoff $clock_early $clock_late]
        puts [format "tolerance %.3f ns = %.3f ns + %.0f%% of sign-off's longest clock to output, %.3f ns" \
            $tolerance $fixed_tolerance [expr {100 * $extraction_share}] $longest]
        puts [format "sign-off worst over every path: setup %.3f ns, hold %.3f ns" \
            [dict get $figures setup_slack_${mode}_${signoff}_ns] [dict get $figures hold_slack_${mode}_${signoff}_ns]]
        puts [format "%-18s %-6s %8s %8s %8s  %8s %8s %8s  %s" port dir "top" "block" "diff" "top" "block" "diff" ""]
        puts [format "%-18s %-6s %26s  %26s" "" "" "------------ setup -------" "------------ hold --------"]
        set compared 0
        set unlisted 0
        set worst {}
        foreach name [lsort -dictionary [dict keys $top_ports]] {
            set direction [dict get $top_ports $name direction]
            if {$name eq "clk"} {
                continue
            }
            set notes {}
            set line [format "%-18s %-6s" $name $direction]
            set value [dict get $top_ports $name value]
            if {$value in {0 1}} {
                if {[dict exists $block $name]} {
                    fail "$mode $corner $name: held at $value at the top but timed at sign-off"
                    puts "$line held at $value at the top but timed at sign-off"
                } else {
                    puts "$line held at $value in this mode, untimed on both sides"
                }
                continue
            }
            foreach key {setup hold} {
                set top [figure [dict get $top_ports $name $key]]
                set signed [expr {[dict exists $block $name $key] ? [dict get $block $name $key] : ""}]
                if {$name in $asynchronous_inputs && $top eq ""} {
                    append line " [cell ""] [cell $signed] [cell ""] "
                    if {$signed ne ""} {
                        lappend notes "$key: asynchronous, bounded inside the block"
                    }
                    continue
                }
                lassign [judge $top $signed $tolerance] difference verdict
                append line " [cell $top] [cell $signed] [cell $difference] "
                if {$difference ne ""} {
                    incr compared
                    if {![dict exists $worst $key] || $top < [dict get $worst $key top]} {
                        dict set worst $key top $top
                    }
                    if {![dict exists $worst $key block] || $signed < [dict get $worst $key block]} {
                        dict set worst $key block $signed
                    }
                }
                if {$verdict eq "not in the sign-off listing" && $direction eq "input"} {
                    incr unlisted
                    lappend notes "$key: $verdict"
                } elseif {$verdict ne ""} {
                    lappend notes "$key: $verdict"
                    fail "$mode $corner $name $key: $verdict (top [figure $top], block [figure $signed])"
                }
            }
            puts "$line [join $notes {; }]"
        }

        set line [format "%-25s" "worst over ports"]
        foreach key {setup hold} {
            if {[dict exists $worst $key]} {
                set top [dict get $worst $key top]
                set signed [dict get $worst $key block]
                append line " [cell $top] [cell $signed] [cell [expr {$top - $signed}]] "
            } else {
                append line " [cell ""] [cell ""] [cell ""] "
            }
        }
        puts $line

        # The model's minimum period against the worst setup between two pins inside the block
        lassign [judge [figure $top_period] [figure [dict get $block "" inside]] $tolerance] difference verdict
        puts [format "%-25s %s %s %s  %s" "clk minimum period" [cell [figure $top_period]] \
            [cell [figure [dict get $block "" inside]]] [cell $difference] $verdict]
        if {$verdict ne ""} {
            fail "$mode $corner minimum period: $verdict"
        }
        puts "$compared figures compared; $unlisted input figures have no row in the sign-off listing"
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
puts "check_views: pass, the models' port slacks at the top within tolerance of sign-off in both modes at\
    both corners, abstract pins and outline equal to the layout's"
