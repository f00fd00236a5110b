source flow/setup.tcl
read_db $::env(PORT_PATHS_DB)
read_sdc constraints/fre_func.sdc
set_propagated_clock [all_clocks]

# PORT PATHS
# The macros and their capture registers are clocked away from the mean arrival, which the
# sign-off allows only off port paths. No path may run from an input port into them, or from
# them to an output port. PORT_PATHS_CELLS overrides the cells for the self-test.
if {[info exists ::env(PORT_PATHS_CELLS)]} {
    set cells [get_cells $::env(PORT_PATHS_CELLS)]
} else {
    set cells [concat [get_cells -hierarchical *u_macro] [get_cells -hierarchical *dout_reg*]]
}
set inputs [get_pins -of_objects $cells -filter "direction == input"]
set outputs [get_pins -of_objects $cells -filter "direction == output"]
set from_ports [llength [find_timing_paths -from [all_inputs -no_clocks] -to $inputs -unconstrained -group_path_count 10]]
set to_ports [llength [find_timing_paths -from $outputs -to [all_outputs] -unconstrained -group_path_count 10]]
puts "port paths: [llength $cells] cells, $from_ports paths from input ports into them, $to_ports from them to output ports"
if {$from_ports > 0 || $to_ports > 0} {
    puts "FAIL port paths: a macro or capture register lies on a port path"
    exit 1
}
puts "PASS port paths"
