# CLOCKS
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds the scan multiplexers and clock-gate test enables on their functional inputs.
set_case_analysis 0 [get_ports scan_mode]
# The scan enable is held low so that every flop captures its D input.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set stream_inputs [get_ports {pix_data[*] pix_first pix_last pix_valid res_ready}]
set stream_outputs [get_ports {pix_ready res_data[*] res_first res_last res_error res_valid}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set test_outputs [get_ports {mbist_done mbist_fail[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 $stream_outputs
set_load 0.020 $apb_outputs
set_load 0.020 $test_outputs
set_load 0.020 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# CLK INTERFACES
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 3.3 $stream_inputs
set_input_delay {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max 3.3 $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs
set_output_delay {*}$core_clock -max 3.3 $test_outputs
set_output_delay {*}$core_clock -min 0.0 $test_outputs
set_input_delay {*}$core_clock -max 3.3 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 3.3 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

# rst_n enters a two-flop synchronizer on clk that asserts asynchronously. Three more clk stages
# behind it assert the core's reset at clk edges. One clk period bounds the pin.
set_max_delay -ignore_clock_latency 7.142 -from [get_ports rst_n]
# The synchronizer, not the pin, meets removal.
set_false_path -hold -from [get_ports rst_n]
# mbist_start enters through a two-flop synchronizer on clk. One clk period bounds its skew.
set_max_delay -ignore_clock_latency 7.142 -from [get_ports mbist_start]
# The synchronizer takes mbist_start at any time, so it has no hold check.
set_false_path -hold -from [get_ports mbist_start]

# PCLK INTERFACES
set apb_clock [at_mean_arrival pclk]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
set_input_delay {*}$apb_clock -max 3.3 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 3.3 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# presetn releases through a two-flop synchronizer on pclk. One pclk period bounds the pin.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports presetn]
# The synchronizer, not the pin, meets removal.
set_false_path -hold -from [get_ports presetn]

# CLK AND PCLK CROSSINGS
# Request and acknowledge pass two-flop synchronizers while the payload is held stable. Bounding
# every crossing to one period of the faster clock keeps payload skew below one synchronizer cycle.
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk] -to [get_clocks pclk]
# The same bound holds from pclk to clk.
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks pclk] -to [get_clocks clk]
# Hold between the unrelated clocks has no meaning once the bound above holds.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same holds from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
