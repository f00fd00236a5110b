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
