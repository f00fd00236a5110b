source flow/setup.tcl
read_db $flow_dir/2_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails reach the TopMetal1 straps by stacked vias. TopMetal1 carries the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $top_layer -width $top_width -pitch $top_pitch -offset [expr {$top_pitch / 2}]
add_pdn_connect -grid core_grid -layers [list Metal1 $top_layer]

# SRAM GRID
# The SRAM supplies run upright on Metal4, so Metal5 straps cross them over each macro.
define_pdn_grid -name sram_grid -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram_grid -layers [list $strap_layer $top_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_grid
