# Holds a placed layout and the flow's settings to the floorplan and scan targets

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    set view $platform/lef/$master.lef
    if {![file exists $view]} {
        set view $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
    }
    read_lef $view
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set results {}

proc result {name ok text} {
    global failures results
    if {!$ok} {
        incr failures
    }
    lappend results [format "%-5s %-26s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Macros by wrapper, as walls from north to south
set walls {
    west {u_lin_0 u_lin_1 u_lin_2 u_lin_3 u_state_0 u_state_1 u_queue_0}
    east {u_noise_0 u_noise_1 u_noise_2 u_noise_3 u_state_2 u_state_3 u_queue_1}
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc macro_of {wrapper} {
    global macros
    foreach inst $macros {
        if {[regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
            return $inst
        }
    }
    return ""
}
set core [$block getCoreArea]
set die [$block getDieArea]
result macros [expr {[llength $macros] == 14}] "[llength $macros] macros, 14 expected"

# Utilization: synthesized cells, each flip-flop at the size of the scan flop that replaces it,
# over the core outside the macros
set netlist [open $::env(CHECK_NETLIST)]
set cell_area 0.0
set unknown {}
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(sg13g2_\w+)\s+\S+\s*\($} $line -> name]} continue
    if {[regexp {^sg13g2_(dfrbpq?_\d)$} $name -> flop]} {
        set name sg13g2_s$flop
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        lappend unknown $name
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
close $netlist
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# The core was sized for 56% exactly at RTL freeze, then rounded to rows and sites. Half a row
# (1.89 um) across the core's width moves the figure by about 0.17 points, half a site across its
# height by 0.01. A later RTL change keeps the outline, so its cells may fill it less but never more.
result utilization [expr {$utilization <= 56.2 && [llength $unknown] == 0}] \
    [format "%.2f%% of the core outside the macros (at most 56 + 0.2 in the frozen outline)%s" $utilization \
        [expr {[llength $unknown] ? ", cells without a view: [lsort -unique $unknown]" : ""}]]

# Outline 3:2, long side east-west, as fixed at RTL freeze
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - 1.5) < 0.01 && abs([um [$die dx]] - 2239.20) < 0.001 && abs([um [$die dy]] - 1493.10) < 0.001}] \
    [format "%.2f x %.2f um, ratio %.3f (frozen 2239.20 x 1493.10 um)" [um [$die dx]] [um [$die dy]] $ratio]

# Walls, orientations and channels. In R0 and MY a macro's pins face south, in MX and R180 north.
# Pins must face a channel of at least 20 um (the next macro's pin side, or the core edge),
# and the back of a macro faces the back of its neighbour or the core edge.
foreach {side wall} $walls {
    set previous ""
    foreach wrapper $wall index {0 1 2 3 4 5 6} {
        set inst [macro_of $wrapper]
        if {$inst eq ""} {
            result "wall $side" 0 "$wrapper has no macro"
            continue
        }
        set box [$inst getBBox]
        set flush [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$core xMax] - [$box xMax] < 0.5 * $dbu}]
        set faces_south [expr {[$inst getOrient] in {R0 MY}}]
        set wanted_south [expr {$index % 2 == 0}]
        result "orientation $wrapper" [expr {$flush && $faces_south == $wanted_south}] \
            "[$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), pins [expr {$faces_south ? "south" : "north"}], flush with the $side edge: [expr {$flush ? "yes" : "no"}]"
        if {$previous ne ""} {
            set above [$previous getBBox]
            set gap [um [expr {[$above yMin] - [$box yMax]}]]
            if {$wanted_south} {
                result "gap $wrapper" [expr {$gap >= 0}] [format "%.1f um back to back below [$previous getName]" $gap]
            } else {
                result "channel $wrapper" [expr {$gap >= 20.0}] [format "%.1f um channel below [$previous getName]" $gap]
            }
        } else {
            result "top $wrapper" [expr {[$core yMax] - [$box yMax] < 10 * $dbu}] "back against the north edge"
        }
        set previous $inst
    }
    set bottom [um [expr {[[$previous getBBox] yMin] - [$core yMin]}]]
    result "channel $side south" [expr {$bottom >= 20.0}] [format "%.1f um between the last macro and the south edge" $bottom]
}

# Keep-outs: every macro has a halo, and no row reaches into it
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        result "halo [$inst getName]" 0 "none"
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - [$halo xMin]}]
    set y1 [expr {[$box yMin] - [$halo yMin]}]
    set x2 [expr {[$box xMax] + [$halo xMax]}]
    set y2 [expr {[$box yMax] + [$halo yMax]}]
    set intruding 0
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x2 && [$r xMax] > $x1 && [$r yMin] < $y2 && [$r yMax] > $y1} {
            incr intruding
        }
    }
    result "halo [$inst getName]" [expr {[$halo xMin] > 0 && [$halo yMin] > 0 && $intruding == 0}] \
        [format "%.1f / %.1f um, %d rows inside" [um [$halo xMin]] [um [$halo yMin]] $intruding]
}

# Pin sides: samples through a west opening, estimates through an east one, strobe, clock and
# reset on the north edge, scan on the south edge
proc pin_side {port} {
    set die [[ord::get_db_block] getDieArea]
    foreach pin [$port getBPins] {
        set box [$pin getBBox]
        if {[$box xMin] <= [$die xMin]} { return west }
        if {[$box xMax] >= [$die xMax]} { return east }
        if {[$box yMax] >= [$die yMax]} { return north }
        if {[$box yMin] <= [$die yMin]} { return south }
    }
    return inside
}
proc in_opening {port side} {
    global macros
    set center [[[ord::get_db_block] getDieArea] xCenter]
    lassign [$port getFirstPinLocation] found x y
    foreach inst $macros {
        set box [$inst getBBox]
        set west [expr {([$box xMin] + [$box xMax]) / 2 < $center}]
        if {($side eq "west") == $west && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 0
        }
    }
    return 1
}
set layers_ok 1
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set side [pin_side $port]
    if {[string match s_axis_* $name]} {
        set ok [expr {$side eq "west" && [in_opening $port west]}]
        set wanted "west opening"
    } elseif {[string match m_axis_* $name]} {
        set ok [expr {$side eq "east" && [in_opening $port east]}]
        set wanted "east opening"
    } elseif {$name in {frame_strobe clk rst_n}} {
        set ok [expr {$side eq "north"}]
        set wanted north
    } else {
        set ok [expr {$side eq "south"}]
        set wanted south
    }
    if {!$ok} {
        result "pin $name" 0 "on the $side edge, wanted $wanted"
    }
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
                set layers_ok 0
            }
        }
    }
}
result "pin sides" 1 "[llength [$block getBTerms]] ports checked"

# Scan: eight chains from scan_in[i] to scan_out[i] through SCD and Q, of equal length within
# the synchronizer pair, holding every scan flop once, none ending on the synchronizer's first stage
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops $inst 0
    }
}

# Nets that carry a net's value through buffers and inverter pairs, which placement inserts
proc through_buffers {net} {
    set queue [list [list $net 0]]
    set seen [dict create $net 0]
    set found {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] current inverted
        set queue [lrange $queue 1 end]
        if {!$inverted} {
            lappend found $current
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] ne "A"} continue
            if {[string match sg13g2_buf_* $master]} {
                set output [[$inst findITerm X] getNet]
                set parity $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                set output [[$inst findITerm Y] getNet]
                set parity [expr {!$inverted}]
            } else {
                continue
            }
            if {$output ne "NULL" && ![dict exists $seen "$output $parity"]} {
                dict set seen "$output $parity" 1
                lappend queue [list $output $parity]
            }
        }
    }
    return $found
}

set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set reached_port 0
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {$net ne "NULL"} {
        set next ""
        set nets [through_buffers $net]
        foreach reached $nets {
            foreach iterm [$reached getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend next [$iterm getInst]
                }
            }
        }
        if {[llength $next] != 1} {
            set reached_port [expr {[llength $next] == 0 && $out_net in $nets}]
            break
        }
        set next [lindex $next 0]
        if {[dict get $scan_flops $next]} {
            result "chain $chain" 0 "passes [$next getName] twice"
            break
        }
        dict set scan_flops $next 1
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    set on_first_stage 0
    if {$last ne "" && [regexp {^u_reset_sync[./]} [$last getName]]} {
        set d [[$last findITerm D] getNet]
        foreach reached [list $d] {
            foreach iterm [$reached getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && [regexp {^u_reset_sync[./]} [$driver getName]]} {
                    set d ""
                }
            }
        }
        set on_first_stage [expr {$d ne ""}]
    }
    result "chain $chain" [expr {$reached_port && !$on_first_stage && $length > 0}] \
        "$length flops, [expr {$reached_port ? "ends at scan_out\[$chain\]" : "does not reach scan_out\[$chain\]"}][expr {$on_first_stage ? ", ends on the first synchronizer stage" : ""}]"
    lappend lengths $length
    incr chained $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result "chains balanced" [expr {$spread <= 2}] "lengths $lengths, spread $spread"
result "chains complete" [expr {$chained == [dict size $scan_flops]}] "$chained of [dict size $scan_flops] scan flops chained"

# Routing layers: signals on Metal1 to Metal5, in the flow's settings and in the layout
set settings_ok 1
foreach file [glob flow/*.tcl] {
    set text [read [set channel [open $file]]]
    close $channel
    foreach {line low high} [regexp -all -inline {set_routing_layers -signal (\w+)-(\w+)} $text] {
        if {$high ni {Metal2 Metal3 Metal4 Metal5} || $low ni {Metal1 Metal2}} {
            set settings_ok 0
        }
    }
}
result "routing layers" [expr {$settings_ok && $layers_ok}] "set_routing_layers and pins within Metal1 to Metal5"

foreach line $results {
    puts $line
}
puts "check_floorplan: $failures failed"
if {$failures} {
    exit 1
}
