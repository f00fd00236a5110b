source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdfbbp_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# LIBERTY
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
    read_liberty $pdk/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# The sign-off reads the flow platform's technology and cell views, so the layout uses them too.
# Its via rules differ from the kit's, and a grid built with the kit's rules would not read back.
proc read_views {} {
    global pdk platform macro_masters
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        set lef $platform/lef/$master.lef
        if {![file exists $lef]} {
            set lef $pdk/sg13g2_sram/lef/$master.lef
        }
        read_lef $lef
    }
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}
