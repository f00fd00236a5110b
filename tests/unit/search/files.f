rtl/fre_corr.sv
rtl/fre_lane.sv
rtl/fre_score.sv
rtl/fre_clock_gate.sv
tests/unit/search/search_memory.sv
tests/unit/search/search_tb.sv
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
