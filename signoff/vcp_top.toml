# ============================================================================
# vcp_top.toml  Sign-off configuration of the top level
# ============================================================================
include = "signoff/vcp_top.limits.toml"
design  = "designs/vcp_top.json"
# Eight lanes and 60,000 cells of the top. At twice its time, the timing
# audit of the shift mode at SS had passed 1,306 of 1,583 input ports when
# its 120 minutes ended, so every tool now gets four times its time.
patience = 4

# The lane's routed views and layout.
[vars]
lane_views = "build/vcp_lane/views"

[files]
synth = "build/vcp_top/synth/netlist.v"
def   = "build/vcp_top/final.def"
gds   = "build/vcp_top/final.gds"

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
hold   = { scan_en = 0, scan_mode = 0, "u_lockup_top0.u_latch/D" = 0, "u_lockup_top1.u_latch/D" = 0, "u_lockup_top2.u_latch/D" = 0, "u_lockup_top3.u_latch/D" = 0, "u_lockup_top4.u_latch/D" = 0, "u_lockup_top5.u_latch/D" = 0, "u_lockup_top6.u_latch/D" = 0, "u_lockup_top7.u_latch/D" = 0, "u_link0.u_lockup.u_latch/D" = 0, "u_link1.u_lockup.u_latch/D" = 0, "u_link2.u_lockup.u_latch/D" = 0, "u_link3.u_lockup.u_latch/D" = 0, "u_link4.u_lockup.u_latch/D" = 0, "u_link5.u_lockup.u_latch/D" = 0, "u_link6.u_lockup.u_latch/D" = 0, "u_link7.u_lockup.u_latch/D" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the top chain segments are stitched after placement, which also moves the data input of each lockup latch to the end of its segment (top segment N, link slice N); that input serves only the chain, so it is held in the functional comparison, and the scan shift simulation tests the chains"

# ----------------------------------------------------------------------------
# Hardened lane and SRAMs
# ----------------------------------------------------------------------------
[[macro]]
name = "vcp_lane"
lef  = "$lane_views/vcp_lane.lef"
gds  = "build/vcp_lane/final.gds"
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
# Shift-mode clocks
# ----------------------------------------------------------------------------
# scan_clk as each clock root of the top passes it in shift mode: generated
# clocks of scan_clk on the mux outputs, from which the held functional
# inputs count. They take scan_clk's own period and uncertainty.
[[timing.clock]]
name           = "scan_clk_*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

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

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_clocks.u_reset_core.meta", "u_clocks.u_reset_divider.meta"]
modes  = ["func"]
reason = "asynchronous reset port, released through two-stage synchronizers on the clk_core root; the divider's synchronizer is held only while rst_core_n and rst_cfg_n are both asserted"

[[crossing]]
scheme = "reset"
from   = ["rst_cfg_n"]
to     = ["u_clocks.u_reset_cfg.meta", "u_clocks.u_reset_divider.meta"]
modes  = ["func"]
reason = "asynchronous reset port, released through a two-stage synchronizer on the clk_cfg root, and the second input of the divider's reset"

[[crossing]]
scheme = "reset"
from   = ["rst_sc*_n"]
to     = ["u_link*.u_reset.meta"]
modes  = ["func"]
reason = "asynchronous reset port of shader link N, released through a two-stage synchronizer on the link slice's clk_scN root"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_sc*_n"]
to     = ["u_lane*.rst_core_n", "u_lane*.rst_sc_n"]
modes  = ["func"]
reason = "raw asynchronous resets into the hardened lane, which releases each through two-stage synchronizers in its own clk_sc and clk_core domains; the lane's sign-off checks those chains"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Supply feed points on the M7 straps, about one bump pitch (43 um) apart,
# each on an M6 to M7 via of its net, as flow/vcp_top/3_power.tcl writes
# them for this outline (build/vcp_top/power_sources.toml).
[power]
sources.VDD = [
    ["M7", 3.172, 21.664], ["M7", 3.172, 64.864], ["M7", 3.172, 108.064], ["M7", 3.172, 151.264],
    ["M7", 46.180, 21.664], ["M7", 46.180, 64.864], ["M7", 46.180, 108.064], ["M7", 46.180, 151.264],
    ["M7", 89.188, 21.664], ["M7", 89.188, 64.864], ["M7", 89.188, 108.064], ["M7", 89.188, 151.264],
    ["M7", 132.196, 21.664], ["M7", 132.196, 64.864], ["M7", 132.196, 108.064], ["M7", 132.196, 151.264],
    ["M7", 175.204, 21.664], ["M7", 175.204, 64.864], ["M7", 175.204, 108.064], ["M7", 175.204, 151.264],
    ["M7", 218.212, 21.664], ["M7", 218.212, 64.864], ["M7", 218.212, 108.064], ["M7", 218.212, 151.264],
    ["M7", 261.220, 21.664], ["M7", 261.220, 64.864], ["M7", 261.220, 108.064], ["M7", 261.220, 151.264],
    ["M7", 304.228, 21.664], ["M7", 304.228, 64.864], ["M7", 304.228, 108.064], ["M7", 304.228, 151.264],
    ["M7", 347.236, 21.664], ["M7", 347.236, 64.864], ["M7", 347.236, 108.064], ["M7", 347.236, 151.264],
    ["M7", 390.244, 21.664], ["M7", 390.244, 64.864], ["M7", 390.244, 108.064], ["M7", 390.244, 151.264],
    ["M7", 433.252, 21.664], ["M7", 433.252, 64.864], ["M7", 433.252, 108.064], ["M7", 433.252, 151.264]
]
sources.VSS = [
    ["M7", 2.500, 21.280], ["M7", 2.500, 64.480], ["M7", 2.500, 107.680], ["M7", 2.500, 150.880],
    ["M7", 45.508, 21.280], ["M7", 45.508, 64.480], ["M7", 45.508, 107.680], ["M7", 45.508, 150.880],
    ["M7", 88.516, 21.280], ["M7", 88.516, 64.480], ["M7", 88.516, 107.680], ["M7", 88.516, 150.880],
    ["M7", 131.524, 21.280], ["M7", 131.524, 64.480], ["M7", 131.524, 107.680], ["M7", 131.524, 150.880],
    ["M7", 174.532, 21.280], ["M7", 174.532, 64.480], ["M7", 174.532, 107.680], ["M7", 174.532, 150.880],
    ["M7", 217.540, 21.280], ["M7", 217.540, 64.480], ["M7", 217.540, 107.680], ["M7", 217.540, 150.880],
    ["M7", 260.548, 21.280], ["M7", 260.548, 64.480], ["M7", 260.548, 107.680], ["M7", 260.548, 150.880],
    ["M7", 303.556, 21.280], ["M7", 303.556, 64.480], ["M7", 303.556, 107.680], ["M7", 303.556, 150.880],
    ["M7", 346.564, 21.280], ["M7", 346.564, 64.480], ["M7", 346.564, 107.680], ["M7", 346.564, 150.880],
    ["M7", 389.572, 21.280], ["M7", 389.572, 64.480], ["M7", 389.572, 107.680], ["M7", 389.572, 150.880],
    ["M7", 432.580, 21.280], ["M7", 432.580, 64.480], ["M7", 432.580, 107.680], ["M7", 432.580, 150.880]
]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["u_lockup_top*.u_latch", "u_link*.u_lockup.u_latch"]
reason = "scan lockup latches, one at the end of each top chain segment, where the chain leaves the top's clk_core tree for link slice N, and one at the end of each link slice, where it leaves the slice's clk_scN tree for lane N"

[[allow]]
what   = "constant_output"
names  = ["pb_awaddr[0]", "pb_awaddr[1]", "pb_awaddr[2]", "pb_awaddr[3]", "pb_awaddr[4]", "pb_awlen[4]", "pb_awlen[5]", "pb_awlen[6]", "pb_awlen[7]"]
reason = "every burst starts on a 32-byte beat, so pb_awaddr[4:0] is 0, and bursts are at most 16 beats long, so pb_awlen[7:4] is 0 (interface datasheet, sections 5 and 6.6)"

[[allow]]
what   = "unread_input"
names  = ["attr_tag[7]", "attr_tag[8]", "attr_tag[10]", "attr_tag[11]", "attr_tag[12]", "lite_awaddr[0]", "lite_awaddr[1]", "lite_araddr[0]", "lite_araddr[1]"]
reason = "a returned beat's slot and buffer follow from the dense index bits 6:0 and the window's lowest bit, so the other tag bits come back unread; the AXI4-Lite registers are 32-bit words, so the byte address bits 1:0 are not decoded"
