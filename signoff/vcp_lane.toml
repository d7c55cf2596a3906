# ============================================================================
# vcp_lane.toml  Sign-off configuration of the lane partition
# ============================================================================
include = "signoff/vcp_lane.limits.toml"
design  = "designs/vcp_lane.json"

[files]
synth = "build/vcp_lane/synth/netlist.v"
def   = "build/vcp_lane/final.def"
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
