source flow/setup.tcl
read_db $flow_dir/1_floorplan.odb

source $flow_dir/pins.tcl

if {![all_pins_placed]} {
    error "some ports have no pin after the pin plan"
}
save_stage 2_pins
