# Layout picture from a DEF, for the documents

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
read_def $::env(PICTURE_DEF)

# Supply straps cover the whole block at this width
foreach option {"Nets/Power false" "Nets/Ground false"} {
    lappend display -display_option $option
}
save_image {*}$display -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
