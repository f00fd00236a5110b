source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdfbbp_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# LIBERTY
# A stage may name its corners before it sources this file. Without them it times at the slow
# corner alone.
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
    typ {sg13g2_stdcell_typ_1p20V_25C _typ_1p20V_25C}
}
if {![info exists corners]} {
    set corners slow
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    lassign [dict get $corner_views $corner] cells macro_suffix
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scope $pdk/sg13g2_stdcell/lib/$cells.lib
    foreach master $macro_masters {
        read_liberty {*}$scope $pdk/sg13g2_sram/lib/$master$macro_suffix.lib
    }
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

# The driver of a net, as an output ITerm or an input BTerm
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}
