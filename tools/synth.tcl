lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

set_thread_count 8

# LIBRARIES
# The standard cells come first because the first Liberty sets the time unit.
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $pdk/sg13g2_sram/lef/$macro.lef
}

# Every register maps to sg13g2_dfrbpq_1, which the flow swaps for sg13g2_sdfrbpq_1 pin for pin.
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their borders so that every cell carries its unit's path, which the floorplan's
# regions and the count below rely on. The netlist is still written flat.
set_keep_hierarchy {fre_ingest fre_corr fre_score fre_edge fre_fit fre_results fre_ctrl fre_apb_bridge fre_regs fre_mbist}

# DESIGN
read_rtl -top fre_top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, even where the enable is constant.
set_dont_touch [get_cells -hierarchical *u_cell]

synthesize
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist -flat -paths $out_dir/fre_top.v

# CELLS BY UNIT
set counts {}
set areas {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [lindex [split $name ./] 0]
    if {![string match u_* $unit]} { set unit top }
    if {![dict exists $counts $unit]} { dict set areas $unit 0.0 }
    dict incr counts $unit
    dict set areas $unit [expr {[dict get $areas $unit] + [get_property [get_lib_cells -of_objects $cell] area]}]
}
set report [open $out_dir/cells_by_unit.rpt w]
puts $report [format "%-16s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-16s %8d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
close $report
