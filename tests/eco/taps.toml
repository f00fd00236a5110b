# TAPS OF THE FIXTURE
# Registers of the release's RTL and the logic at their inputs, named by register as an ECO's
# taps are, since net names change with every synthesis. Every candidate of every tap carries
# its signal, so the proof ends in one round. The self-test asks the start tap for the inverse of
# write_start, which must leave that tap with no candidate.

[[tap]]
name = "write"
module = "fre_regs"
instance = "u_regs"
rtl = "req_write"
query = { kind = "net", at = "u_apb_bridge.req_write$*:Q" }

# An inverse tap needs a data bit whose flop drives an inverter in the release's netlist. In
# release 1.9's placed and routed netlists bits 9, 11 and 15 do, and bits 4 and 5 reach their
# loads through buffers.
[[tap]]
name = "wdata9_n"
module = "fre_regs"
instance = "u_regs"
rtl = "!req_wdata[9]"
query = { kind = "inverse", at = "u_apb_bridge.req_wdata[9]$*:Q" }

[[tap]]
name = "start"
module = "fre_regs"
instance = "u_regs"
rtl = "write_start"
query = { kind = "net", at = "u_regs.start$*:D" }

# START clears DONE, and otherwise a finished job sets it and a write of 1 to bit 1 clears it.
[[tap]]
name = "done_next"
module = "fre_regs"
instance = "u_regs"
rtl = "write_start ? 1'b0 : (job_done | (done & !(write_status && req_wdata[1])))"
query = { kind = "net", at = "u_regs.done$*:D" }

[[tap]]
name = "score_failed"
module = "fre_regs"
instance = "u_regs"
rtl = "score_failed"
query = { kind = "net", at = "u_regs.score_failed$*:Q" }

[[tap]]
name = "search_failed"
module = "fre_score"
instance = "u_score"
rtl = "failed_q"
query = { kind = "net", at = "u_score.failed_q$*:Q" }
