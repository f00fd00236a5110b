source flow/setup.tcl
read_db $flow_dir/7_placed.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top

# GLOBAL ROUTE ESTIMATE
# The routes are not kept. They only tell whether the placement leaves room for wires.
global_route -allow_congestion -congestion_report_file $flow_dir/congestion.rpt
report_wire_length -net * -global_route -summary
