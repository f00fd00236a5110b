source flow/setup.tcl
read_db $::env(PATHS_DB)
read_sdc constraints/fre_flow.sdc
source $platform/setRC.tcl

# PARASITICS
# Placement and global-route estimates before routing, and after it extraction at the sign-off's
# slow corner. Clocks are propagated once the database holds a tree.
set parasitics $::env(PATHS_PARASITICS)
if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
} elseif {$parasitics eq "extraction"} {
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_DIR)/rcx_slow.rules
} else {
    error "timing paths: PATHS_PARASITICS is $parasitics"
}
if {$::env(PATHS_TREE)} {
    set ::clock_tree_built 1
    read_sdc constraints/fre_flow.sdc
    set_propagated_clock [all_clocks]
}

# PATHS
# Each endpoint below PATHS_SLACK with its worst path's startpoint and the endpoint's cell, for
# scripts/timing_classes.py. A port's cell is written as a dash.
set out [open $::env(PATHS_OUT) w]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(PATHS_SLACK)] {
    set start [get_full_name [get_property $path startpoint]]
    set endpoint [get_property $path endpoint]
    set end [get_full_name $endpoint]
    set cell [get_cells -quiet -of_objects $endpoint]
    set master [expr {[llength $cell] ? [get_property $cell ref_name] : "-"}]
    puts $out "[format %.4f [get_property $path slack]] $start $end $master"
}
close $out
report_worst_slack -max
report_tns
