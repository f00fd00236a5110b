include = "signoff/fre_eco1.limits.toml"
design = "eco/eco1/design.json"

[files]
synth = "build/eco1/synth/fre_top.v"
def = "build/eco1/route/final.def"
gds = "build/eco1/final/fre_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so scan_in and scan_out are connected only in the routed netlist"

# PIN-LEVEL BENCH
# The same bench with probes bound into the SRAM models reaches inside the design, so it runs
# here, on the RTL alone, and not from design.json.
[[extra_bench]]
top = "fre_tb"
files = ["build/eco1/src/tb/fre_tb.sv", "build/eco1/src/tb/fre_probes.sv", "build/eco1/src/tb/fre_pace.sv",
    "build/eco1/src/tb/fre_fetch.sv"]
plusargs = ["+test=workload +pins", "+test=degenerate +pins", "+test=scan +pins", "+test=mbist +pins"]

# CYCLE BUDGET
# The cycle table of doc/plan.rst at seven lanes, with the score unit taking a position every
# ten cycles. It sits below the 20,000-cycle limit of the specification.
[[goal]]
figure = "bench_region_cycles"
max = 17843

# ECO SIZE
# The cones of the 44 registers of the ECO set hold 631 gates of the patched netlist. With the
# 16 flops, their clock and scan_en leaves, the buffers that keep full nets within the fanout
# limit and the repair of the new paths, the edit adds about 720 cells and sweeps about 340.
# It touches about 1,200 nets, and the router moves some neighbours of them too.
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# POWER
[power]
workload = "test=workload"
from_ns = "job_start_ns"
to_ns = "job_end_ns"

# PORT BUDGETS
# The locked budgets cover the streams and APB in func. These add the test ports, and every
# interface in shift, at the delays that the SDC of each mode sets.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["mbist_done", "mbist_fail*"]
modes = ["func", "shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]             # the tester drives and strobes at a quarter of the 40 ns period
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 10.0]             # changed by the tester between shift and capture, like the scan data

[[timing.port]]
name = ["pix_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers and template words are 32-bit aligned, so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge latches an access in its setup phase and ends it by its own handshake state, so the access-phase flag adds nothing"

# CROSSINGS
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "scan mode hands each reset pin straight to its flops, past the synchronisers, and the tester holds both resets steady while the clocks run in shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
to = ["u_mbist.u_start_sync.meta"]
reason = "an outside test pin, taken through a two-flop synchroniser on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_raised", "u_regs.ack", "u_regs.irq"]
reason = "four-phase request and acknowledge of the APB bridge, and the interrupt level, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.released"]
reason = "core reset, asserted asynchronously and released through a two-flop synchroniser on clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset.meta", "u_apb_reset.released"]
reason = "APB reset, asserted asynchronously and released through a two-flop synchroniser on pclk"

[[crossing]]
scheme = "reset"
modes = ["func", "shift"]
from = ["u_apb_bridge.core_running"]
reason = "the core's reset state, a flop cleared by the synchronised core reset, enters pclk through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_addr", "u_apb_bridge.req_wdata", "u_apb_bridge.req_write"]
reason = "held in pclk while the request is up; the core samples them only after the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "held in clk while the acknowledge is up; the bridge samples them only after the synchronised acknowledge rises"

# COMMITTED VIEWS
# Release 1.2's views, written from the ECO's database, keep release 1.0's pins and abstract.
[[rebuilt]]
committed = "views/fre_top_pins.csv"
built = "build/eco1/views/fre_top_pins.csv"

[[rebuilt]]
committed = "views/fre_top_lef_geometry.txt"
built = "build/eco1/views/fre_top_lef_geometry.txt"

# FROZEN LAYOUT
[frozen]
start = "build/flow/route/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO replaces the cones of its register set, whose old cells are removed by name, and adds 16 scan flops, which are new clock sinks on two new clock leaves"
except = [
    # BEGIN generated by eco/eco1/frozen_except.py from the edit report; do not edit
    # Cells of the replaced cones, and the antenna diodes on their nets, swept by the edit
    "fanout14274",
    "fanout14396",
    "fanout14457",
    "fanout26661",
    "fanout27069",
    "fanout27081",
    "fanout27197",
    "fanout27211",
    "fanout27218",
    "rebuffer11991",
    "rebuffer11992",
    "rebuffer12006",
    "rebuffer12020",
    "rebuffer15789",
    "rebuffer6232",
    "rebuffer6712",
    "rebuffer7590",
    "rebuffer7592",
    "rebuffer7593",
    "rebuffer7594",
    "rebuffer7713",
    "rebuffer7714",
    "u_ctrl._0361_",
    "u_ctrl._0418_",
    "u_ctrl._0421_",
    "u_ctrl._0422_",
    "u_ctrl._0423_",
    "u_ctrl._0424_",
    "u_ctrl._0425_",
    "u_ctrl._0426_",
    "u_ctrl._0429_",
    "u_ctrl._0438_",
    "u_ctrl._0441_",
    "u_ctrl._0443_",
    "u_ctrl._0444_",
    "u_ctrl._0445_",
    "u_ctrl._0447_",
    "u_ctrl._0448_",
    "u_ctrl._0449_",
    "u_ctrl._0451_",
    "u_ctrl._0452_",
    "u_ctrl._0453_",
    "u_ctrl._0604_",
    "u_ctrl._0646_",
    "u_ctrl._0647_",
    "u_ctrl._0648_",
    "u_ctrl._0649_",
    "u_ctrl._0650_",
    "u_ctrl._0651_",
    "u_ctrl._0652_",
    "u_ctrl._0673_",
    "u_ctrl._0674_",
    "u_ctrl._0675_",
    "u_ctrl._0676_",
    "u_ctrl._0677_",
    "u_ctrl._0679_",
    "u_ctrl._0680_",
    "u_ctrl._0681_",
    "u_ctrl._0682_",
    "u_ctrl._0683_",
    "u_ctrl._0684_",
    "u_ctrl._0685_",
    "u_ctrl._0686_",
    "u_ctrl._0687_",
    "u_ctrl._0688_",
    "u_ctrl._0689_",
    "u_ctrl._0690_",
    "u_ctrl._0691_",
    "u_ctrl._0692_",
    "u_regs._1484_",
    "u_regs._1485_",
    "u_regs._1486_",
    "u_regs._1488_",
    "u_regs._1489_",
    "u_regs._1490_",
    "u_regs._1491_",
    "u_regs._1492_",
    "u_regs._1495_",
    "u_regs._1536_",
    "u_regs._1545_",
    "u_regs._1569_",
    "u_regs._1570_",
    "u_regs._1571_",
    "u_regs._1572_",
    "u_regs._1574_",
    "u_regs._1575_",
    "u_regs._1576_",
    "u_regs._1577_",
    "u_regs._1677_",
    "u_regs._1681_",
    "u_regs._1685_",
    "u_regs._1704_",
    "u_regs._1705_",
    "u_regs._1706_",
    "u_regs._1707_",
    "u_regs._1708_",
    "u_regs._1709_",
    "u_regs._1710_",
    "u_regs._1716_",
    "u_regs._1717_",
    "u_regs._1722_",
    "u_regs._1723_",
    "u_regs._1724_",
    "u_regs._1725_",
    "u_regs._1726_",
    "u_regs._1742_",
    "u_regs._1743_",
    "u_regs._1744_",
    "u_regs._1745_",
    "u_regs._1746_",
    "u_regs._1747_",
    "u_regs._1748_",
    "u_regs._1749_",
    "u_regs._1750_",
    "u_regs._1751_",
    "u_regs._1752_",
    "u_regs._1753_",
    "u_regs._1754_",
    "u_regs._1755_",
    "u_regs._1756_",
    "u_regs._1769_",
    "u_regs._1770_",
    "u_regs._1773_",
    "u_regs._1774_",
    "u_regs._1775_",
    "u_regs._1776_",
    "u_regs._1798_",
    "u_regs._1801_",
    "u_regs._1802_",
    "u_regs._1803_",
    "u_regs._1804_",
    "u_regs._1805_",
    "u_regs._1806_",
    "u_regs._1807_",
    "u_regs._1808_",
    "u_regs._1809_",
    "u_regs._1810_",
    "u_regs._1811_",
    "u_regs._1812_",
    "u_regs._1813_",
    "u_regs._1814_",
    "u_regs._1815_",
    "u_regs._1816_",
    "u_regs._1817_",
    "u_regs._1822_",
    "u_regs._1823_",
    "u_regs._1824_",
    "u_regs._1845_",
    "u_regs._1905_",
    "u_regs._1906_",
    "u_regs._1911_",
    "u_regs._1912_",
    "u_regs._1913_",
    "u_regs._1914_",
    "u_regs._1915_",
    "u_regs._1916_",
    "u_regs._1917_",
    "u_regs._1943_",
    "u_regs._1944_",
    "u_regs._1945_",
    "u_regs._1946_",
    "u_regs._2020_",
    "u_regs._2028_",
    "u_regs._2029_",
    "u_regs._2030_",
    "u_regs._2054_",
    "u_regs._2107_",
    "u_regs._2108_",
    "u_regs._2109_",
    "u_regs._2110_",
    "u_regs._2111_",
    "u_regs._2112_",
    "u_regs._2114_",
    "u_regs._2115_",
    "u_regs._2117_",
    "u_regs._2123_",
    "u_regs._2124_",
    "u_regs._2127_",
    "u_regs._2128_",
    "u_regs._2130_",
    "u_regs._2131_",
    "u_regs._2132_",
    "u_regs._2133_",
    "u_regs._2134_",
    "u_regs._2135_",
    "u_regs._2136_",
    "u_regs._2137_",
    "u_regs._2138_",
    "u_regs._2139_",
    "u_regs._2140_",
    "u_regs._2141_",
    "u_regs._2142_",
    "u_regs._2143_",
    "u_regs._2144_",
    "u_regs._2145_",
    "u_regs._2146_",
    "u_regs._2147_",
    "u_regs._2148_",
    "u_regs._2149_",
    "u_regs._2150_",
    "u_regs._2151_",
    "u_regs._2152_",
    "u_regs._2153_",
    "u_regs._2154_",
    "u_regs._2155_",
    "u_regs._2156_",
    "u_regs._2157_",
    "u_regs._2158_",
    "u_regs._2159_",
    "u_regs._2160_",
    "u_regs._2161_",
    "u_regs._2162_",
    "u_regs._2163_",
    "u_regs._2164_",
    "u_regs._2165_",
    "u_regs._2166_",
    "u_regs._2167_",
    "u_regs._2168_",
    "u_regs._2169_",
    "u_regs._2170_",
    "u_regs._2171_",
    "u_regs._2172_",
    "u_regs._2173_",
    "u_regs._2174_",
    "u_regs._2175_",
    "u_regs._2176_",
    "u_regs._2596_",
    "u_regs._2597_",
    "u_regs._2600_",
    "u_regs._2601_",
    "u_regs._2603_",
    "u_regs._2604_",
    "u_regs._2605_",
    "u_regs._2606_",
    "u_regs._2607_",
    "u_regs._2608_",
    "u_regs._2609_",
    "u_regs._2610_",
    "u_regs._2611_",
    "u_regs._2612_",
    "u_regs._2613_",
    "u_regs._2614_",
    "u_regs._2615_",
    "u_regs._2616_",
    "u_regs._2617_",
    "u_regs._2621_",
    "u_regs._2622_",
    "u_regs._2623_",
    "u_regs._2624_",
    "u_regs._2625_",
    "u_regs._2626_",
    "u_regs._2651_",
    "u_regs._2652_",
    "u_regs._2653_",
    "u_regs._2654_",
    "u_regs._2655_",
    "u_regs._2656_",
    "u_regs._2657_",
    "u_regs._2658_",
    "u_regs._2659_",
    "u_regs._2660_",
    "u_regs._2661_",
    "u_regs._2662_",
    "u_regs._2663_",
    "u_regs._2664_",
    "u_regs._2665_",
    "u_regs._2666_",
    "u_regs._2667_",
    "u_regs._2764_",
    "u_regs._2768_",
    "u_regs._2773_",
    "u_regs._2774_",
    "u_regs._2775_",
    "u_regs._2776_",
    "u_regs._2777_",
    "u_regs._2778_",
    "u_regs._2779_",
    "u_regs._2780_",
    "u_regs._2781_",
    "u_regs._2784_",
    "u_regs._2785_",
    "u_regs._2786_",
    "u_regs._2788_",
    "u_regs._2789_",
    "u_regs._2790_",
    "u_regs._2791_",
    "u_regs._2814_",
    "u_regs._2815_",
    "u_regs._2816_",
    "u_regs._2823_",
    "u_regs._2824_",
    "u_regs._2892_",
    "u_regs._2893_",
    "u_regs._2896_",
    "u_regs._2897_",
    "u_regs._2898_",
    "u_regs._2899_",
    "u_regs._2900_",
    "u_regs._2901_",
    "u_regs._2902_",
    "u_regs._2903_",
    "u_regs._2904_",
    "u_regs._2905_",
    "u_regs._2906_",
    "u_regs._2907_",
    "u_regs._2908_",
    "u_regs._2909_",
    "u_regs._2910_",
    "u_regs._2911_",
    "u_regs._2912_",
    "u_regs._2913_",
    "u_regs._2914_",
    "u_regs._2915_",
    "u_regs._2916_",
    "u_regs._2917_",
    "u_regs._2918_",
    "u_regs._2919_",
    "u_regs._2920_",
    "u_regs._2921_",
    "u_regs._2934_",
    "u_regs._2935_",
    "u_regs._2936_",
    "u_regs._2941_",
    "u_regs._2942_",
    "u_regs._2943_",
    "u_regs._2944_",
    "u_regs._2945_",
    "u_regs._2955_",
    "u_regs._2956_",
    "u_regs._2959_",
    "u_regs._2960_",
    "u_regs._2961_",
    "u_regs._2964_",
    "u_regs._2965_",
    "u_regs._2966_",
    "u_regs._2972_",
    "u_regs._2973_",
    # New flops, which are new clock sinks, and their new clock leaves
    "u_regs.score_min\\[0\\]$_DFFE_PN0P_",
    "u_regs.score_min\\[10\\]$_DFFE_PN0P_",
    "u_regs.score_min\\[11\\]$_DFFE_PN0P_",
    "u_regs.score_min\\[12\\]$_DFFE_PN0P_",
    "u_regs.score_min\\[13\\]$_DFFE_PN0P_",
    "u_regs.score_min\\[14\\]$_DFFE_PN0P_",
    "u_regs.score_min\\[15\\]$_DFFE_PN1P_",
    "u_regs.score_min\\[1\\]$_DFFE_PN0P_",
    "u_regs.score_min\\[2\\]$_DFFE_PN0P_",
    "u_regs.score_min\\[3\\]$_DFFE_PN0P_",
    "u_regs.score_min\\[4\\]$_DFFE_PN0P_",
    "u_regs.score_min\\[5\\]$_DFFE_PN0P_",
    "u_regs.score_min\\[6\\]$_DFFE_PN0P_",
    "u_regs.score_min\\[7\\]$_DFFE_PN0P_",
    "u_regs.score_min\\[8\\]$_DFFE_PN0P_",
    "u_regs.score_min\\[9\\]$_DFFE_PN0P_",
    "eco1_clock_leaf_0",
    "eco1_clock_leaf_1",
    # END generated
]
