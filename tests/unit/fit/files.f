rtl/fre_clock_gate.sv
rtl/fre_regfile.sv
rtl/fre_mac.sv
rtl/fre_alu.sv
rtl/fre_divsqrt.sv
rtl/fre_sequencer_rom.sv
rtl/fre_sequencer.sv
rtl/fre_fit.sv
tests/unit/fit/tb_fre_fit.sv
tests/unit/fit/tb_fre_divsqrt.sv
tests/unit/fit/tb_fre_mac.sv
tests/unit/fit/tb_fre_alu.sv
