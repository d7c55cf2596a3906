# ============================================================================
# vcp_lane.toml  Sign-off configuration of the lane partition
# ============================================================================
include = "signoff/vcp_lane.limits.toml"
design  = "designs/vcp_lane.json"

[files]
synth = "build/vcp_lane/synth/netlist.v"
def   = "build/vcp_lane/8_detail_place.def"
gds   = "build/vcp_lane/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vcp_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vcp_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan inserted by the layout flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the chain is stitched after placement"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The shader link passes from the top's pin through one buffer, so the lane
# keeps the top's 400 and 360 ps plus 25 ps for that buffer. tri_, cfg_ and
# cnt_ talk to top registers at the lane's inner edge, which keep 195 ps of
# the clk_core period on the input side and 165 ps on the output side.
[[timing.port]]
name      = ["vtx_valid", "vtx_data*", "vtx_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.385]

[[timing.port]]
name      = ["tri_*", "cfg_*", "cnt_*", "scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.195]
output_ns = [0.0, 0.165]

[[timing.port]]
name      = ["scan_in"]
modes     = ["shift"]
input_ns  = [0.0, 0.3]

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["vtx_*", "tri_*", "cfg_*", "cnt_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
