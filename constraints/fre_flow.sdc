source constraints/fre_func.sdc

# SCAN ENABLE
# Placement and repair run on this file alone. Releasing scan_en lets them time the shift
# paths into SCD as well, so hold repair covers the chains.
unset_case_analysis [get_ports scan_en]
# scan_en changes only with the clocks stopped between shift and capture, so it is bounded
# like a reset.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports scan_en]
# For the same reason it has no hold check.
set_false_path -hold -from [get_ports scan_en]
