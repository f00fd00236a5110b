source constraints/fre_func.sdc

# SCAN ENABLE
# Placement and repair run on this file alone. Releasing scan_en lets them time the shift
# paths into SCD as well, so hold repair covers the chains.
unset_case_analysis [get_ports scan_en]
# The tester drives scan_en like the scan data, so hold into the scan flops and clock-gate test
# enables is timed and repaired from the mean clock arrival.
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports scan_en]
# The shift budget of 30 ns (the 40 ns shift period less the tester's 10 ns) replaces the
# functional period, so repair buffers scan_en for slew and fanout rather than for speed.
set_max_delay -ignore_clock_latency 30.0 -from [get_ports scan_en]
