source flow/setup.tcl
source $flow_dir/spares_grid.tcl
read_db $flow_dir/4_scan_swap.odb

if {[llength $spare_sites] != $spare_groups} {
    error "the plan has [llength $spare_sites] groups, the settings ask for $spare_groups"
}
set record [open $flow_dir/spares_grid.tsv w]
puts $record [join {name master x y orient group domain} "\t"]
source flow/spare_groups.tcl
close $record

save_stage 4_spares
