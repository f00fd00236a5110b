set corners {slow fast}
source flow/setup.tcl
read_db $::env(ECO_DIR)/2_routed.odb
set ::clock_tree_built 1
read_sdc constraints/fre_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set eco_dir $::env(ECO_DIR)

# FILL
# The sites that the release's fill gave up to new cells are filled again around them. A
# metal-only ECO never took the fill out.
if {!([info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) eq "1")} {
    filler_placement $fill_cells
    global_connect
}
check_placement -verbose

# FINAL LAYOUT
file mkdir $eco_dir/route
write_db $eco_dir/route/final.odb
write_def $eco_dir/route/final.def
write_verilog $eco_dir/route/final.v

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/final_drv.rpt
