# SPARES TAKEN BY THE FIXTURE
# Five spares of group g020 wired as a metal-only edit would wire them: an inverter and a NAND on
# two bridge registers into the D of a spare flop, and an AND-OR-invert on the flop's output and
# two u_regs strobes. A pin names a new net, or the net on a cell's pin as "cell:pin", where *
# stands for the suffix that synthesis gives a register. A flop keeps every pin not named.
[[cell]]
rtl = "fixture.wdata4_n"
spare = "spare_g020_inv_0"
pins = { A = "u_apb_bridge.req_wdata[4]$*:Q", Y = "fixture_wdata4_n" }

[[cell]]
rtl = "fixture.hold/nand"
spare = "spare_g020_nand2_0"
pins = { A = "u_apb_bridge.req_write$*:Q", B = "fixture_wdata4_n", Y = "fixture_hold_n" }

[[cell]]
rtl = "fixture.hold"
spare = "spare_g020_sdfrbpq_0"
pins = { D = "fixture_hold_n" }

[[cell]]
rtl = "fixture.out/aoi"
spare = "spare_g020_a21oi_0"
pins = { A1 = "spare_g020_sdfrbpq_0:Q", A2 = "u_regs.done$*:Q", B1 = "u_regs.start$*:Q", Y = "fixture_out_n" }

[[cell]]
rtl = "fixture.out"
spare = "spare_g020_inv_1"
pins = { A = "fixture_out_n", Y = "fixture_out" }
