# Trial synthesis with the units kept apart, to count cells by unit at one COV_WIDTH
# Inputs from the environment: COUNT_OUT, COV_WIDTH, THREADS, RTL_FILES, SDC

set out $::env(COUNT_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set_thread_count $::env(THREADS)

proc macro_view {folder file} {
    global platform sram
    if {[file exists $platform/$folder/$file]} {
        return $platform/$folder/$file
    }
    return $sram/$folder/$file
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty [macro_view lib ${macro}_slow_1p08V_125C.lib]
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef [macro_view lef $macro.lef]
}

# Same cell choices and register policy as the flow's synthesis
set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay as modules; logic is still optimised across their borders
set_keep_hierarchy -all -across

read_rtl -top rubellite_tpe -parameter COV_WIDTH=$::env(COV_WIDTH) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
