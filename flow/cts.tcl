set corners {slow fast}
source flow/setup.tcl
read_db $flow_dir/7_spares_reach.odb
read_sdc constraints/fre_flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top
set_dont_use $dont_use
set block [ord::get_db_block]

# PORT BUFFERS
buffer_ports

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too. The skew bound keeps the tree from
# trading skew for slack, which would move port registers off the mean arrival.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# SPARE FLOPS
# The database refuses tree and scan edits on a dont_touch instance, so the spare flops are
# marked only now, with the clock tree, the scan_en tree and the chains built through them.
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# PORT BUDGETS ON THE TREE
# The SDC is read again with the tree in place, so that every port delay counts from the
# register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/fre_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/macro_clocks.tcl

# REPAIR
# The SRAM inputs need hold margin at both corners, and the same margin elsewhere costs little.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Setup repair moves buffers along late paths, and some SRAM outputs ended up driving 0.1 pF
# against their 0.06 pF limit. A second pass buffers them again at the pin.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/cts_drv.rpt
report_checks -path_delay min -group_path_count 5 > $flow_dir/cts_hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $flow_dir/cts_timing.rpt

save_stage 8_cts
