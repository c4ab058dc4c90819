# Jember-WARP sign-off configuration, following the implementation
include = "signoff/jember_warp.limits.toml"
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
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# Ports the specification gives no budget. rst_px_n feeds, through buffers alone, the reset
# input register at the clk_px pin and the three handshake output registers at the fetch and
# stream pins, so the reset controller may take half the period and the wire the rest; the tester
# reaches the scan pins through the chip's test multiplexers and gets a quarter of the chain's
# clock period on each side.
[[timing.port]]
name = "rst_px_n"
input_pct = [0, 50]

[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "fetch_*"
modes = ["shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 9.0]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_req", "u_apb_regs.enable", "u_clock_ctrl.active", "u_config_cdc.commit_ack", "u_config_cdc.loaded"]
reason = "the commit request, ENABLE, the acknowledge and the LOADED and ACTIVE status are single levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.shadow_*", "u_apb_regs.affine_q", "u_apb_regs.weight_q"]
to = ["u_config_cdc.*"]
reason = "the shadow settings and table are copied into the active set only after the synchronized commit request, and writes to them are refused until the handshake has settled"

# Netlist structure
[[allow]]
what = "constant_output"
names = ["fetch_req_addr[0]", "fetch_req_addr[1]", "fetch_req_addr[2]", "fetch_req_addr[3]", "fetch_req_addr[4]", "fetch_req_addr[5]", "fetch_req_addr[6]"]
reason = "tile addresses are 128-byte aligned, so the low seven address bits are always 0"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the register block grants every protection type alike, as the interface specifies"
