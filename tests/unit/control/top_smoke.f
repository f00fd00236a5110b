-f tests/unit/control/top.f
tests/unit/control/tb_top_smoke.sv
