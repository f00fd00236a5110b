rtl/fre_edge.sv
tests/unit/stream/tb_edge.sv
