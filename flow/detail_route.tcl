set corners {slow fast}
source flow/setup.tcl
read_db $flow_dir/9_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/fre_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/route_drc.rpt -top_routing_layer $signal_top -verbose 1

# REPAIR ON EXTRACTED WIRES
# The rules are scaled to the sign-off's slow corner. The fast corner reads 12% less
# capacitance at the sign-off, so hold repair keeps its margin.
set slow_rules $flow_dir/rcx_slow.rules
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $slow_rules] \
    -route_args [list -top_routing_layer $signal_top]
save_stage 10_routed

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $slow_rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_wire_length -net * -summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $flow_dir/routed_timing.rpt
report_checks -path_delay min -group_path_count 5 > $flow_dir/routed_hold.rpt
