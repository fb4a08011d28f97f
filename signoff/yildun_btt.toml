# Yildun-BTT sign-off configuration
include = ["signoff/yildun_btt.limits.toml", "signoff/yildun_btt.power.toml"]
design = "designs/yildun_btt.json"
patience = 3

# The placed database stands in for the final one while the layout is built
[vars]
layout = "build/flow/6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["sdc/yildun_btt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/yildun_btt_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_begin_ns"
to_ns = "workload_end_ns"

# Scan chains are stitched after placement; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the eight scan chains after global placement, so scan_in drives and scan_out shows them only in the layout"
