# SPARES TAKEN BY THE FIXTURE
# Five spares of one group wired as a metal-only edit would wire them: an inverter and a NAND on
# two bridge registers into the D of a spare flop, and an AND-OR-invert on the flop's output and
# two more bridge registers. The bridge registers run on pclk, so the group is the one with a
# pclk spare flop nearest the bridge's write flag, and the wiring fails on a flop of another clock.
# A spare is named by its kind and index in the group, and {group} in a pin stands for the group.
# A pin names a new net, or the net on a cell's pin as "cell:pin", where * stands for the suffix
# that synthesis gives a register. A flop keeps every pin not named.
[group]
clock = "pclk"
near = "u_apb_bridge.req_write$*"

[[cell]]
rtl = "fixture.wdata4_n"
spare = "inv_0"
pins = { A = "u_apb_bridge.req_wdata[4]$*:Q", Y = "fixture_wdata4_n" }

[[cell]]
rtl = "fixture.hold/nand"
spare = "nand2_0"
pins = { A = "u_apb_bridge.req_write$*:Q", B = "fixture_wdata4_n", Y = "fixture_hold_n" }

[[cell]]
rtl = "fixture.hold"
spare = "sdfrbpq_0"
clock = "pclk"
pins = { D = "fixture_hold_n" }

[[cell]]
rtl = "fixture.out/aoi"
spare = "a21oi_0"
pins = { A1 = "spare_{group}_sdfrbpq_0:Q", A2 = "u_apb_bridge.req_wdata[1]$*:Q", B1 = "u_apb_bridge.req_wdata[2]$*:Q", Y = "fixture_out_n" }

[[cell]]
rtl = "fixture.out"
spare = "inv_1"
pins = { A = "fixture_out_n", Y = "fixture_out" }
