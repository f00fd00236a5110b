set corners {slow fast}
source flow/setup.tcl
read_db $flow_dir/10_routed.odb
set ::clock_tree_built 1
read_sdc constraints/fre_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top

# ANTENNAS
# The router cures antennas as it goes. A net that still breaks the rule gets a diode and is
# routed again.
if {[check_antennas -report_file $flow_dir/final_antennas.rpt] > 0} {
    repair_antennas $antenna_cell -ratio_margin 30
    detailed_route -output_drc $flow_dir/final_drc.rpt -top_routing_layer $signal_top
    check_antennas -report_file $flow_dir/final_antennas.rpt
}

# FILL
# Plain fill cells only. The kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL LAYOUT
file mkdir $flow_dir/route
write_db $flow_dir/route/final.odb
write_def $flow_dir/route/final.def
write_verilog $flow_dir/route/final.v

# REPORTS
extract_parasitics -for_timing -ext_model_file $flow_dir/rcx_slow.rules
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/final_drv.rpt
