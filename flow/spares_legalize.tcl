source flow/setup.tcl
read_db $flow_dir/5_global_place.odb
read_sdc constraints/fre_flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top
set_dont_use $dont_use

# TIE CELLS
# Repair before the clock tree gives every macro pin held at a constant its own tie cell and
# takes out the buffers behind the shared one. Done there, the new ties push cells along the
# rows under the macro halos after the top-up has measured them, so the same step runs here.
estimate_parasitics -placement
share_tie_cells sg13g2_tiehi/L_HI
share_tie_cells sg13g2_tielo/L_LO

# LEGALIZE
# The top-up measures every cell where it will stay, so the global placement is legalized first.
detailed_placement
check_placement

save_stage 5_legalized
