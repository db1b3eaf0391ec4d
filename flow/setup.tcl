# Libraries and corners for every stage

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set scan_equivalent {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Views as sign-off reads them: the platform's where it has them, else the kit's
proc macro_view {folder file} {
    global platform sram
    if {[file exists $platform/$folder/$file]} {
        return $platform/$folder/$file
    }
    return $sram/$folder/$file
}

# Slow and fast corners, macros included
proc corner_libraries {corner} {
    global platform macro_masters
    set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
    set libraries [list $platform/lib/[dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner].lib]
    foreach master $macro_masters {
        lappend libraries [macro_view lib ${master}_$suffix.lib]
    }
    return $libraries
}
# Every stage times both corners. A timing view is written with its corner alone, because with both
# loaded the fast view gets the slow corner's minimum period.
set corners {slow fast}
if {[info exists ::env(FLOW_CORNER)]} {
    set corners $::env(FLOW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
    foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
    }
}

# Design: the netlist at the first stage, the previous stage's database after that
if {[info exists ::env(FLOW_DB)]} {
    read_db $::env(FLOW_DB)
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef [macro_view lef $master.lef]
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design rubellite_tpe
}
read_sdc $::env(FLOW_SDC)

# Wire parasitics from the platform's correlation, on request on sign-off's corners
source $platform/setRC.tcl
if {[info exists ::env(FLOW_CORNER_RC)] && $::env(FLOW_CORNER_RC)} {
    source flow/corner_rc.tcl
}

# Cells that layout must not pick: keepers, antenna diodes and fill, and the clock gates,
# which only the RTL places
set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Once the clock tree stands: the functional constraints again, since port budgets follow the
# tree, and the shift mode beside them, each mode at both corners
proc read_modes {} {
    set ::clock_tree_built 1
    read_sdc -mode func $::env(FLOW_SDC)
    set_mode shift
    foreach corner {slow fast} {
        define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
    }
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    set_mode func
}
