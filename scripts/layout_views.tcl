# Cell and macro views for the project's layout checks

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# The platform's view where it has one, else the kit's, as the flow and sign-off read them
proc macro_view {folder file} {
    global platform sram
    if {[file exists $platform/$folder/$file]} {
        return $platform/$folder/$file
    }
    return $sram/$folder/$file
}

proc lef_files {} {
    global platform macro_masters
    set files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
    foreach master $macro_masters {
        lappend files [macro_view lef $master.lef]
    }
    return $files
}

# An input named by an environment variable, which must exist and must not be empty
proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    set path $::env($variable)
    if {![file isfile $path] || [file size $path] == 0} {
        error "$variable: $path is missing or empty"
    }
    return $path
}

# Layout into the main database, stopping on anything that the reader drops
proc read_layout {variable} {
    foreach lef [lef_files] {
        read_lef $lef
    }
    set def [input_file $variable]
    read_def $def
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        error "$def: no instance read"
    }
    return $block
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Cells that hold no logic: fill, decap, taps and antenna diodes
proc physical_only {master} {
    set name [$master getName]
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
        return 1
    }
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# Spare cells and the tie cells of their groups are named spare_<group>_<cell>, the group being
# a number or a word without underscores (spare_12_nand2, spare_g12_nand2_0, spare_eco_and2)
proc spare_group {inst} {
    if {[regexp {^spare_([A-Za-z0-9]+)_} [$inst getName] -> group]} {
        return $group
    }
    return ""
}
