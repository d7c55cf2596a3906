# ============================================================================
# vcp_lane.toml  Sign-off configuration of the lane partition
# ============================================================================
include = "signoff/vcp_lane.limits.toml"
design  = "designs/vcp_lane.json"

# The build folder can be named with -D build=FOLDER for a layout built
# elsewhere.
[vars]
build = "build"

[files]
synth = "$build/vcp_lane/synth/netlist.v"
def   = "$build/vcp_lane/final.def"
gds   = "$build/vcp_lane/final.gds"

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
hold   = { scan_en = 0, scan_mode = 0, "u_lockup_sc.u_latch/D" = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the chain is stitched after placement, which also moves the data input of the lockup latch between the clk_sc and clk_core segments from scan_in to the end of the clk_sc segment; that input serves only the chain, so it is held in the functional comparison, and the scan shift simulation tests the chain"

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["u_lockup_sc.u_latch", "u_lockup_core.u_latch"]
reason = "scan lockup latches, one at the end of each chain segment, where the chain leaves a clock tree"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_sc_n", "rst_core_n"]
to     = ["u_resets.u_reset_sc.meta", "u_resets.u_reset_core.meta", "u_resets.u_both_sc.meta", "u_resets.u_both_core.meta"]
modes  = ["func"]
reason = "asynchronous reset ports, each released through a two-stage synchronizer in the clock that it resets; the both-ports synchronizers reset the crossing handshake"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_queue.write_gray", "u_queue.read_gray"]
to       = ["u_queue.u_sync_write.meta", "u_queue.u_sync_read.meta"]
gated_by = ["u_resets.u_side_sc.active", "u_resets.u_side_core.active"]
reason   = "output queue pointers in Gray code, one bit changes per write or read; the synchronizers clear while their side of the crossing is inactive"

[[crossing]]
scheme = "qualified"
from   = ["u_queue.g_row[*].data"]
to     = ["u_queue.tri_data"]
reason = "queue rows are written before the write pointer moves and read only once the synchronized write pointer shows them full"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_config.toggle", "u_config.echo"]
to       = ["u_config.u_sync_toggle.meta", "u_config.u_sync_echo.meta"]
gated_by = ["u_resets.u_side_sc.active", "u_resets.u_side_core.active"]
reason   = "configuration toggle and its echo, one level change per loaded word"

[[crossing]]
scheme = "qualified"
from   = ["u_config.held"]
to     = ["u_config.arrived"]
reason = "held configuration word, stable from the toggle until the echo returns; arrived is clocked only on the synchronized toggle"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_counters.request", "u_counters.acknowledge"]
to       = ["u_counters.u_sync_request.meta", "u_counters.u_sync_acknowledge.meta"]
gated_by = ["u_resets.u_side_sc.active", "u_resets.u_side_core.active"]
reason   = "counter snapshot request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.snapshot"]
to     = ["u_counters.copies"]
reason = "counter snapshot, stable from the acknowledge until the next request; copies are clocked only on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_resets.u_side_sc.request", "u_resets.u_side_sc.acknowledge", "u_resets.u_side_sc.hold",
          "u_resets.u_side_core.request", "u_resets.u_side_core.acknowledge", "u_resets.u_side_core.hold"]
to     = ["u_resets.u_side_sc.u_sync.meta", "u_resets.u_side_core.u_sync.meta"]
reason = "crossing reset handshake: request and acknowledge toggles and the hold level of each side"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["vtx_data[48]", "vtx_data[49]", "vtx_data[50]", "vtx_data[51]", "vtx_data[52]", "vtx_data[53]", "vtx_data[54]", "vtx_data[55]", "vtx_data[56]", "vtx_data[57]", "vtx_data[58]", "vtx_data[59]", "vtx_data[60]", "vtx_data[61]", "vtx_data[62]", "vtx_data[63]"]
reason = "z[15:0] of the link beat; the lane keeps only z[23:16] as the coarse nearest depth"
