# Parasitics of one sign-off corner, extracted as sign-off extracts them: the layout read from its
# DEF on the platform's LEF views, each cut layer's resistance from the technology LEF, the kit's
# extraction rules, and the capacitance scaled for the corner (resistance unchanged).
#   EXTRACT_DEF      routed DEF
#   EXTRACT_LEFS     technology LEF first, then the cells' and the macros' LEF views
#   EXTRACT_RULES    the kit's extraction rules
#   EXTRACT_C_SCALE  capacitance factor of the corner
#   EXTRACT_SPEF     output

foreach name {EXTRACT_DEF EXTRACT_LEFS EXTRACT_RULES EXTRACT_C_SCALE EXTRACT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set scale $::env(EXTRACT_C_SCALE)
if {![string is double -strict $scale] || $scale <= 0} {
    error "EXTRACT_C_SCALE is not a positive number: $scale"
}

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Resistance of each cut layer as the technology LEF gives it (a line-by-line read: the LEF's
# layer blocks end with END and the layer's name)
set tech_lef [lindex $::env(EXTRACT_LEFS) 0]
set channel [open $tech_lef]
set layer ""
set cuts {}
set is_cut 0
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
        set layer $name
        set is_cut 0
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
        set is_cut 1
    } elseif {$layer ne "" && $is_cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set cuts $layer $ohms
    } elseif {$layer ne "" && $line eq "END $layer"} {
        set layer ""
    }
}
close $channel
if {![dict size $cuts]} {
    error "$tech_lef: no cut layer with a resistance"
}
set tech [ord::get_db_tech]
dict for {name ohms} $cuts {
    set found [$tech findLayer $name]
    if {$found eq "NULL"} {
        error "$tech_lef: cut layer $name is not in the database"
    }
    $found setResistance $ohms
}
puts "cut resistances from $tech_lef: $cuts"

define_process_corner -ext_model_index 0 corner
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
file delete $::env(EXTRACT_SPEF)
write_spef $::env(EXTRACT_SPEF)

# The writer only notes a file that it cannot open
if {![file isfile $::env(EXTRACT_SPEF)] || [file size $::env(EXTRACT_SPEF)] == 0} {
    error "$::env(EXTRACT_SPEF) was not written"
}
puts "parasitics written to $::env(EXTRACT_SPEF), capacitance scaled by $scale"
