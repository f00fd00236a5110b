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
name = ["pix_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
