source flow/setup.tcl
read_db $flow_dir/5_global_place.odb

# LEGALIZE
# The top-up measures every cell where it will stay, so the global placement is legalized first.
detailed_placement
check_placement

save_stage 5_legalized
