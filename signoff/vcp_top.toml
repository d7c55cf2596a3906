# ============================================================================
# vcp_top.toml  Sign-off configuration of the top level
# ============================================================================
include = "signoff/vcp_top.limits.toml"
design  = "designs/vcp_top.json"

# The lane's routed views. Before they exist, -D lane_views=build/vcp_lane
# points at the placed lane's abstract and slow view.
[vars]
lane_views = "build/vcp_lane/views"

[files]
synth = "build/vcp_top/synth/netlist.v"
def   = "build/vcp_top/8_detail_place.def"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vcp_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vcp_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan inserted by the layout flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the top chain segments are stitched after placement"

# ----------------------------------------------------------------------------
# Hardened lane and SRAMs
# ----------------------------------------------------------------------------
[[macro]]
name = "vcp_lane"
lef  = "$lane_views/vcp_lane.lef"
lib  = { slow = "$lane_views/vcp_lane_ss.lib", typical = "$lane_views/vcp_lane_tt.lib", fast = "$lane_views/vcp_lane_ff.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The scan ports carry no data in the functional mode and only need to stay
# constrained there. In shift mode the tester holds every functional port.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.01]
output_ns = [0.0, 0.01]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = ["vtx*", "attr_*", "vfetch_*", "pb_*", "tdesc_*", "lite_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
