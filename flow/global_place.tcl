source flow/setup.tcl
read_db $flow_dir/4_spares.odb
read_sdc constraints/fre_flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top
set_dont_use $dont_use

global_placement -timing_driven -routability_driven -density $place_density

save_stage 5_global_place
