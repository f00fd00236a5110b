source flow/setup.tcl
source $flow_dir/spares_topup_plan.tcl
read_db $flow_dir/5_legalized.odb

# RECORD
# The record of every spare group, the planned ones first.
file copy -force $flow_dir/spares_grid.tsv $flow_dir/spares_topup.tsv
set spare_reset_record $flow_dir/spares_grid.tsv
set record [open $flow_dir/spares_topup.tsv a]
source flow/spare_groups.tcl
close $record

# LEGALIZE
detailed_placement
check_placement

save_stage 5_spares_topup
