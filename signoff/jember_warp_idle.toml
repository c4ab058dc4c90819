# Idle power: the same design and layout, with the power workload taken from the bench's idle
# run. Only the power check is run on it (scripts/idle_ratio); the ratio to the workload's
# power is the specification's idle target.
include = "signoff/jember_warp.limits.toml"
name = "jember_warp-idle"
design = "design.json"
patience = 4

[vars]
variant = "base"
final = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/jember_warp/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/jember_warp/$variant/$final.odb"
gds = "build/flow/results/ihp-sg13g2/jember_warp/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; scan_en only selects the shift path"

[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
