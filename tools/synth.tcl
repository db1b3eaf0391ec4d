# Synthesis of rubellite_tpe for the slow corner
# Inputs come from the environment, set by tools/tools.mk.

set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set_thread_count $::env(THREADS)

# Views as sign-off reads them: the platform's where it has them, else the kit's
proc macro_view {folder file} {
    global platform sram
    if {[file exists $platform/$folder/$file]} {
        return $platform/$folder/$file
    }
    return $sram/$folder/$file
}

# Libraries, standard cells first for the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty [macro_view lib ${macro}_slow_1p08V_125C.lib]
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef [macro_view lef $macro.lef]
}

# Keepers, fill, antenna diodes and delay cells belong to layout. The clock gates are
# instantiated by the RTL and must not be inferred.
set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers keep their RTL names and polarity, so that the sign-off checks and the equivalence
# checker can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top rubellite_tpe {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/timing.txt
report_self_check > $out/self_check.txt
write_netlist $out/rubellite_tpe.v
