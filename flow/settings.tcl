# FLOORPLAN
# Release 1.0 sized the outline from its synthesized cells at 52% utilization (0.5211 of the
# core) and the court from its correlator, score and edge units at 0.60. The neighbour and the
# chip floorplan were built against that outline and those macro rows, so both stay fixed.
set die_width 2364.96
set die_height 1477.98
set freeze_utilization 0.5211
# Release 1.5 closes the same outline at 7.142 ns. The upsizing and buffering of the faster clock
# get an area budget of their own in place of freeze_utilization and its 0.5% allowance, which
# stays as the outline's record: the synthesized cells with scan flops, the spares and the macros
# at most synth_budget of the core, and every placed cell of the routed design (buffers, clock
# tree and hold cells included, fillers and decap cells not) at most routed_budget.
set synth_budget 0.56
set routed_budget 0.59
set court_height 525.42
set core_margin 10.0
set west_channel 160.0
set macro_halo 20.0
set bank_gap 100.0
set row_gap 20.0
set fit_density 0.40
set edge_width 700.0
set edge_density 0.45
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

# SPARE CELLS
# The grid is planned before global placement on release 1.5's placement, at spare_grid_scale
# times the bounds, and spare_groups is the count that meets that (flow/spares.py fails below
# it). After global placement a top-up adds the fewest groups that bring every placed logic cell
# within spare_reach, and every cell of spare_dense_units within spare_dense_reach. Each group
# ties its 24 inputs (22 without flops) to three tie cells, eight to a tie net.
set spare_groups 56
set spare_grid_scale 1.5
set spare_group {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 2}
set spare_tie sg13g2_tielo
set spare_ties 3
set spare_tie_fanout 8
set spare_reach 200.0
set spare_dense_reach 120.0
set spare_dense_units {u_fit u_regs u_ctrl}

# A group keeps its two flops only where a register of its domain needs them. Every register
# must lie within spare_flop_reach of a spare flop of its own clock, and a register of
# spare_dense_units within spare_flop_dense_reach. The plan is made on the legalized placement at
# spare_flop_margin inside these bounds, so that the stitch sees only the kept flops.
set spare_flop_reach {clk 300.0 pclk 200.0}
set spare_flop_dense_reach 200.0
set spare_flop_margin 20.0

# PLACEMENT
set place_density 0.62

# SCAN
set scan_chains 8
set core_chains 7
set chain_band 40.0

# SCAN ENABLE TREE
set scan_enable_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# CLOCK TREE
set cts_cluster_size 8
set cts_max_skew 0.15
# Each macro is clocked early enough to leave this much slack on its read and its inputs.
set macro_clock_margin 0.3
set macro_clock_buffer_master sg13g2_buf_8
# Clock gates moved to their registers' centroid before the tree. With the unit and load-enable
# gates this took the clk tree from 1,805 to 1,597 cells and its estimated power from 9.09 to
# 7.75 mW at the tree step (release 1.5's 72 gates alone had gained 121 buffers from it).
set clock_gates_at_registers 1
set hold_margin 0.1

# REPAIR
set setup_margin 0.3
set slew_margin 20
set cap_margin 20
set routed_setup_margin 0.15
set routed_hold_margin 0.08

# The sign-off times the slow corner with 12% more capacitance than the kit's extraction rules
# give, and the register-file read, mostly wire, hid 0.3 ns of that from a repair on the nominal
# rules. The routed repair and reports extract with a copy scaled to the sign-off's slow corner.
set slow_cap_scale 1.12

# GLOBAL ROUTE
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# FINISH
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# POWER ESTIMATE
# Data pins toggle power_activity times a clk cycle at the typical corner. A clock gate missing
# from the duty file is taken as always enabled.
set power_activity 0.03
set power_duty 0.5
set power_static_ports {scan_en scan_mode rst_n presetn mbist_start}
# A macro's power follows its enables, which are held at this duty, and its test port is idle.
set power_macro_enable_duty 0.1
set power_macro_enables {A_MEN A_REN A_WEN}
set power_macro_idle {A_BIST_EN A_BIST_MEN A_BIST_REN A_BIST_WEN}
set gate_enable_activity 0.001
set gate_default_duty 1.0
set clock_gate_masters sg13g2_slgcp_*
