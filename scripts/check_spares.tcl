# Spare-cell groups: their share of the instances, tied inputs, free outputs and reach

source [file join [file dirname [info script]] layout_views.tcl]

set share_range {0.8 1.5}
set reach 100.0
set block [read_layout CHECK_DEF]
set failures {}

proc is_tie {master} {
    expr {[$master getName] in {sg13g2_tiehi sg13g2_tielo}}
}

# A spare flop may take its clock from the tree, so that a metal-only change can use it: the net
# must lead back to the clk port through buffers, inverters and clock gates alone.
proc on_clock_tree {net} {
    for {set hop 0} {$hop < 64} {incr hop} {
        foreach port [$net getBTerms] {
            return [expr {[$port getName] eq "clk"}]
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {[llength $drivers] != 1} {
            return 0
        }
        set driver [lindex $drivers 0]
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return 0
        }
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups and the instances that they are measured against
set groups {}
set spares {}
set design 0
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set group [spare_group $inst]
    if {$group eq ""} {
        if {![physical_only $master]} {
            incr design
        }
        continue
    }
    if {[is_tie $master]} continue
    lappend spares $inst
    dict lappend groups $group $inst
    dict incr kinds [$master getName]
    if {![$inst isPlaced]} {
        lappend failures "[$inst getName] is not placed"
    }
}
set share [expr {$design ? 100.0 * [llength $spares] / $design : 0.0}]
if {$share < [lindex $share_range 0] || $share > [lindex $share_range 1]} {
    lappend failures [format "%d spares are %.2f%% of %d instances" [llength $spares] $share $design]
}

# Inputs on tie cells or a supply, outputs open or on other spares alone
set untied 0
set driving 0
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        set direction [[$iterm getMTerm] getIoType]
        if {$direction eq "INPUT"} {
            if {$net eq "NULL"} {
                incr untied
                lappend failures "$pin is open"
                continue
            }
            if {[$net getSigType] in {POWER GROUND}} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                if {[on_clock_tree $net]} continue
            }
            set ties 0
            set others {}
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                if {[is_tie [[$driver getInst] getMaster]]} {
                    incr ties
                } else {
                    lappend others [[$driver getInst] getName]
                }
            }
            foreach port [$net getBTerms] {
                lappend others "port [$port getName]"
            }
            if {$ties == 0 || [llength $others]} {
                incr untied
                lappend failures "$pin is on [$net getName], driven by [expr {[llength $others] ? [join $others {, }] : {nothing}}]"
            }
        } elseif {$direction eq "OUTPUT" && $net ne "NULL"} {
            set loads {}
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                set other [$load getInst]
                if {[spare_group $other] eq "" || [is_tie [$other getMaster]]} {
                    lappend loads [$other getName]
                }
            }
            foreach port [$net getBTerms] {
                lappend loads "port [$port getName]"
            }
            if {[llength $loads]} {
                incr driving
                lappend failures "$pin drives [join [lrange $loads 0 3] {, }]"
            }
        }
    }
}

# Reach: every cell's centre within 100 um of some group's centre, the mean of its spares'
set centres {}
dict for {group members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    lappend centres [list $group [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# Centres go into buckets as wide as the reach, so a cell within reach of a group finds it among
# its own and the eight neighbouring buckets, and only the cells out of reach need a full search.
set buckets {}
foreach entry $centres {
    lassign $entry group x y
    dict lappend buckets "[expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]" $entry
}
set worst 0.0
set worst_cell ""
set far 0
if {[llength $centres] == 0} {
    lappend failures "no spare group: no instance named spare_<group>_<cell>"
    set worst Inf
}
foreach inst [expr {[llength $centres] ? [$block getInsts] : {}}] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master] || [spare_group $inst] ne ""} continue
    lassign [centre $inst] x y
    set column [expr {int(floor($x / $reach))}]
    set row [expr {int(floor($y / $reach))}]
    set nearest Inf
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}] [expr {$row + $dy}]"
            if {![dict exists $buckets $key]} continue
            foreach entry [dict get $buckets $key] {
                lassign $entry group gx gy
                set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
            }
        }
    }
    if {$nearest > $reach} {
        foreach entry $centres {
            lassign $entry group gx gy
            set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
        }
        incr far
        if {$far <= 5} {
            lappend failures [format "%s at (%.1f, %.1f) is %.1f um from the nearest group" [$inst getName] $x $y $nearest]
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
}
if {$far > 5} {
    lappend failures "[expr {$far - 5}] more cells out of reach"
}

foreach line $failures {
    puts "fail $line"
}
dict for {kind count} $kinds {
    puts [format "%-20s %5d" $kind $count]
}
if {$worst_cell ne ""} {
    puts [format "worst distance %.1f um at %s" $worst $worst_cell]
}
set ok [expr {[llength $failures] == 0}]
puts [format "check_spares: %s, %d spares in %d groups, %.2f%% of %d instances (%s to %s%%), %d inputs not tied, %d outputs on logic, worst distance %s um (%.0f), %d cells out of reach" \
    [expr {$ok ? "pass" : "FAIL"}] [llength $spares] [dict size $groups] $share $design {*}$share_range \
    $untied $driving [expr {$worst == Inf ? "-" : [format %.1f $worst]}] $reach $far]
if {!$ok} {
    exit 1
}
