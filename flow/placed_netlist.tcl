read_db $::env(PLACED_DB)
write_verilog $::env(NETLIST_OUT)
