--timescale 1ns/1ps
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/fre_core_reset.sv
rtl/fre_results.sv
rtl/fre_clock_gate.sv
rtl/fre_ctrl.sv
tests/unit/control/tb_ctrl.sv
