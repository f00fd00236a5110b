--timescale 1ns/1ps
-DFUNCTIONAL
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v tb/models/sram_1p_model.sv
-v tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
-v tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
-v tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv
tests/scan/fre_scan_tb.sv
