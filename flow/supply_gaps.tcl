# Same-net gaps between supply shapes

# After an incremental route the router can leave a rail via stack's Metal5 landing 0.17 um short
# of a Metal5 stripe of the same net, where its first route had patched the gap. It reports that as
# a spacing violation and has no signal net to move, so no round runs. Each gap whose only source
# is one supply net is filled with a patch of that net, and the router checks the result again.
proc fill_supply_gaps {report} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set file [open $report]
    set text [read $file]
    close $file
    set filled 0
    set pattern {violation type: ([^\n]+)\n\s+srcs: ([^\n]+)\n\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)}
    foreach {all type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
        set nets [lsort -unique [regsub -all {net:} [regexp -all -inline {net:\S+} $sources] {}]]
        if {$type ne "Metal Spacing" || [llength $nets] != 1 || [llength [regexp -all -inline {\S+:} $sources]] != 1} {
            continue
        }
        set net [$block findNet [lindex $nets 0]]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set swire [lindex [$net getSWires] 0]
        odb::dbSBox_create $swire [$tech findLayer $layer] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] DRCFILL
        incr filled
    }
    puts "supply gaps: $filled filled"
    return $filled
}
