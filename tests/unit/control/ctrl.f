--timescale 1ns/1ps
rtl/fre_reset_sync.sv
rtl/fre_results.sv
rtl/fre_ctrl.sv
tests/unit/control/tb_ctrl.sv
