# TAPS OF ECO 2
# Each tap is an existing net of release 1.3's routed netlist that the edit connects to. rtl is
# the signal that it must carry, in the scope of module (instance in fre_top) of release 1.3's
# RTL. query names the candidate nets: kind "net" is the net at a pin and its copies behind
# buffers and inverter pairs, "inverse" the outputs of the inverters on those, "cone" the fan-in
# of a pin up to depth gates, "fanout" the outputs of the cells behind a pin up to depth cells,
# and "inputs" the inputs of the cell that drives a pin; pairs takes the AND of every two. Each
# query is kept narrow, since every wrong candidate can cost the proof a round.
# "cell:pin>A>B" steps from the pin back to its driver's input A, then that driver's input B.

# SET TERM
[[tap]]
name = "score_fail"
module = "fre_ctrl"
instance = "u_ctrl"
rtl = "state == SEARCH && search_done && (search_failed || score_low)"
# The condition reads search failed, so it lies behind u_score's search-failed flop.
query = { kind = "fanout", at = "u_score.failed_q$*:Q", depth = 2 }

[[tap]]
name = "search_failed"
module = "fre_score"
instance = "u_score"
rtl = "failed_q"
query = { kind = "net", at = "u_score.failed_q$*:Q" }

# CLEAR TERMS
[[tap]]
name = "status_write_n"
module = "fre_regs"
instance = "u_regs"
rtl = "!write_status"
# DONE's clear by a write of 1 reads the strobe beside write-data bit 1.
query = { kind = "inputs", at = "u_regs.done$*:D>A1" }

[[tap]]
name = "wdata4_n"
module = "fre_regs"
instance = "u_regs"
rtl = "!req_wdata[4]"
query = { kind = "inverse", at = "u_apb_bridge.req_wdata[4]$*:Q" }

[[tap]]
name = "start"
module = "fre_regs"
instance = "u_regs"
rtl = "write_start"
query = { kind = "net", at = "u_regs.start$*:D" }

# READ TERM
# The STATUS access taken, without its direction, as a product of two inputs of the write
# strobe's gate, and the direction apart.
[[tap]]
name = "status_access"
module = "fre_regs"
instance = "u_regs"
rtl = "take && in_registers && word[4:0] == 5'd2"
query = { kind = "inputs", at = "u_regs.done$*:D>A1>A2", pairs = true }

[[tap]]
name = "write"
module = "fre_regs"
instance = "u_regs"
rtl = "req_write"
query = { kind = "net", at = "u_apb_bridge.req_write$*:Q" }

# ack_rdata[4] loads A1 where A2 is high, and holds its own output (B1) where B2 is.
[[tap]]
name = "rdata4_load"
module = "fre_regs"
instance = "u_regs"
rtl = "(state == IDLE && req) || (state == MEMORY && wait_count == 2'd2 && !req_write)"
query = { kind = "inputs", at = "u_regs.ack_rdata[4]$*:D>A" }

[[tap]]
name = "rdata4_value"
module = "fre_regs"
instance = "u_regs"
rtl = """((state == IDLE && req) && !(!armed || !mapped || (locked && engine_busy) || is_memory) && read_value[4])
    || (state == MEMORY && wait_count == 2'd2 && !req_write && (in_fine ? (req_addr[2] ? fine_dout[36] : fine_dout[4]) : coarse_dout[4]))"""
query = { kind = "inputs", at = "u_regs.ack_rdata[4]$*:D>A", pairs = true }
