# FLOORPLAN
set utilization 0.52
set aspect 1.6
set core_margin 10.0
set west_channel 160.0
set macro_halo 20.0
set bank_gap 100.0
set row_gap 20.0
set court_density 0.60
set fit_density 0.55
set slice_height 400.0
set scan_flop sg13g2_sdfrbpq_1

# PINS
set north_pin_layer Metal4
set west_pin_layer Metal3
set pin_corner 20.0

# POWER GRID
set rail_width 0.44
set strap_layer Metal5
set strap_width 4.0
set strap_pitch 60.0
set top_layer TopMetal1
set top_width 6.0
set top_pitch 120.0

# ROUTING
set signal_bottom Metal2
set signal_top Metal5

# PLACEMENT
set place_density 0.62

# SCAN
set scan_chains 8
set core_chains 7
set chain_band 40.0
