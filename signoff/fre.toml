include = "signoff/fre.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/fre_top.v"
def = "build/flow/route/final.def"
gds = "build/flow/final/fre_top.gds"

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
files = ["tb/fre_tb.sv", "tb/fre_probes.sv", "tb/fre_pace.sv", "tb/fre_fetch.sv"]
plusargs = ["+test=workload +pins", "+test=degenerate +pins", "+test=scan +pins", "+test=mbist +pins"]

# SCORE_MIN against presetn pulses in a running job and against core resets that cut its write.
# The run that probes the edge sampler and the fit binds into their modules, which the mutants
# check flattens away, so it runs from make alone (tests/score/score.mk).
[[extra_bench]]
top = "fre_score_tb"
files = ["tb/fre_cases_pkg.sv", "tb/fre_score_tb.sv", "tb/fre_score_probes.sv"]
plusargs = ["+test=presetn_job", "+test=cut_write"]

# Refusal of an APB write raised before a core reset shorter than the interface allows. The
# threshold run needs a probe in fre_regs, which the mutants check flattens, so make runs it.
[[extra_bench]]
top = "fre_guard_tb"
files = ["tb/fre_cases_pkg.sv", "tests/guard/fre_guard_tb.sv"]
plusargs = ["+test=refuse"]

# CYCLE BUDGET
# The cycle table of doc/plan.rst at seven lanes, with the score unit taking a position every
# ten cycles. It sits below the 20,000-cycle limit of the specification.
[[goal]]
figure = "bench_region_cycles"
max = 17843

# MACROS
# Every simulation takes the macros' own models, which behave as the kit's and check the
# A_BIST_EN rule of the memory test at the macro pins.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_1p_model.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/sram_1p_model.sv", "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/sram_1p_model.sv", "tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv"]

# FAULTS
# A_BIST_EN falls one cycle early, with the memory test's last read at the macro pins. The
# data of the test is unchanged, so only the macro models' A_BIST_EN rule sees it.
[[fault]]
patch = "tests/faults/early_bist_en.patch"
fails = "bench:run/test=mbist"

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
reason = "held in clk from the acknowledge until the core takes the next request; the bridge samples them after the synchronised acknowledge has fallen. A core reset clears the acknowledge and reloads them at the next clk edge, before the bridge can sample them"

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/fre_top_pins.csv"
built = "build/views/fre_top_pins.csv"

[[rebuilt]]
committed = "views/fre_top_lef_geometry.txt"
built = "build/views/fre_top_lef_geometry.txt"

# FAULTS
[[fault]]
name = "pair12_phase3"
patch = "tests/faults/pair12_phase3.patch"
command = "make gate_workload"
says = "gate u_ingest.g_pair[12].u_gate: enable 1 in an idle cycle"

# The APB bridge raises the request of an access that it refuses before the core's release has
# crossed into pclk, so the first write after rst_n is performed though answered with PSLVERR.
# The own bench must fail on it in Verilator and in the simulator.
[[fault]]
name = "refused_write_performed"
patch = "tests/faults/refused_write_performed.patch"
fails = "bench"

[[fault]]
name = "refused_write_performed_simulator"
patch = "tests/faults/refused_write_performed.patch"
command = "make bench_sim_resets"
says = "first write after rst_n answered PSLVERR but took effect"
