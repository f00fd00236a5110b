rtl/fre_results.sv
tests/unit/stream/tb_results.sv
