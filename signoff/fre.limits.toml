kind = "block"
kit = "ihp-sg13g2"
cells = 66000                      # twice the planned 33,000: a ceiling, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.142                  # 140 MHz speed grade at slow, 1.08 V, 125 C
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0                   # APB, asynchronous to clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = ["pix_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 3.3]              # the frame-buffer block abuts on the north edge
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["clk", "pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["pix_*", "res_*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# GOALS
[[goal]]
figure = "bench_region_cycles"     # FIGURE region_cycles from the workload run
max = 20000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: synthesized cells and macros at 52% utilization
min = 3494000                      # 2,364.96 x 1,477.98 um = 3,495,361 um2
max = 3497000
