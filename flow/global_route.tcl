set corners {slow fast}
source flow/setup.tcl
read_db $flow_dir/8_cts.odb
set ::clock_tree_built 1
read_sdc constraints/fre_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top
set_dont_use $dont_use

# GLOBAL ROUTE
# Spare capacity on Metal2 and Metal3 keeps pin access and detailed routing short. The route
# must end without overflow, since the detailed router does not cure crowding.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $flow_dir/route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/route_congestion.rpt

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin 30
check_antennas -report_file $flow_dir/route_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_wire_length -net * -global_route -summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $flow_dir/route_timing.rpt

save_stage 9_global_route
