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
# Supply feed points where the chip's M8 straps, in rows 17.28 um apart,
# land on every M7 strap of their net, each on an M6 to M7 via of that net,
# as flow/vcp_top/3_power.tcl writes them for this outline
# (build/vcp_top/power_sources.toml).
[power]
sources.VDD = [
    ["M7", 3.172, 4.384], ["M7", 3.172, 21.664], ["M7", 3.172, 38.944], ["M7", 3.172, 56.224],
    ["M7", 3.172, 73.504], ["M7", 3.172, 90.784], ["M7", 3.172, 108.064], ["M7", 3.172, 125.344],
    ["M7", 3.172, 142.624], ["M7", 3.172, 159.904], ["M7", 3.172, 177.184], ["M7", 13.924, 4.384],
    ["M7", 13.924, 21.664], ["M7", 13.924, 38.944], ["M7", 13.924, 56.224], ["M7", 13.924, 73.504],
    ["M7", 13.924, 90.784], ["M7", 13.924, 108.064], ["M7", 13.924, 125.344], ["M7", 13.924, 142.624],
    ["M7", 13.924, 159.904], ["M7", 13.924, 177.184], ["M7", 24.676, 4.384], ["M7", 24.676, 21.664],
    ["M7", 24.676, 38.944], ["M7", 24.676, 56.224], ["M7", 24.676, 73.504], ["M7", 24.676, 90.784],
    ["M7", 24.676, 108.064], ["M7", 24.676, 125.344], ["M7", 24.676, 142.624], ["M7", 24.676, 159.904],
    ["M7", 24.676, 177.184], ["M7", 35.428, 4.384], ["M7", 35.428, 21.664], ["M7", 35.428, 38.944],
    ["M7", 35.428, 56.224], ["M7", 35.428, 73.504], ["M7", 35.428, 90.784], ["M7", 35.428, 108.064],
    ["M7", 35.428, 125.344], ["M7", 35.428, 142.624], ["M7", 35.428, 159.904], ["M7", 35.428, 177.184],
    ["M7", 46.180, 4.384], ["M7", 46.180, 21.664], ["M7", 46.180, 38.944], ["M7", 46.180, 56.224],
    ["M7", 46.180, 73.504], ["M7", 46.180, 90.784], ["M7", 46.180, 108.064], ["M7", 46.180, 125.344],
    ["M7", 46.180, 142.624], ["M7", 46.180, 159.904], ["M7", 46.180, 177.184], ["M7", 56.932, 4.384],
    ["M7", 56.932, 21.664], ["M7", 56.932, 38.944], ["M7", 56.932, 56.224], ["M7", 56.932, 73.504],
    ["M7", 56.932, 90.784], ["M7", 56.932, 108.064], ["M7", 56.932, 125.344], ["M7", 56.932, 142.624],
    ["M7", 56.932, 159.904], ["M7", 56.932, 177.184], ["M7", 67.684, 4.384], ["M7", 67.684, 21.664],
    ["M7", 67.684, 38.944], ["M7", 67.684, 56.224], ["M7", 67.684, 73.504], ["M7", 67.684, 90.784],
    ["M7", 67.684, 108.064], ["M7", 67.684, 125.344], ["M7", 67.684, 142.624], ["M7", 67.684, 159.904],
    ["M7", 67.684, 177.184], ["M7", 78.436, 4.384], ["M7", 78.436, 21.664], ["M7", 78.436, 38.944],
    ["M7", 78.436, 56.224], ["M7", 78.436, 73.504], ["M7", 78.436, 90.784], ["M7", 78.436, 108.064],
    ["M7", 78.436, 125.344], ["M7", 78.436, 142.624], ["M7", 78.436, 159.904], ["M7", 78.436, 177.184],
    ["M7", 89.188, 4.384], ["M7", 89.188, 21.664], ["M7", 89.188, 38.944], ["M7", 89.188, 56.224],
    ["M7", 89.188, 73.504], ["M7", 89.188, 90.784], ["M7", 89.188, 108.064], ["M7", 89.188, 125.344],
    ["M7", 89.188, 142.624], ["M7", 89.188, 159.904], ["M7", 89.188, 177.184], ["M7", 99.940, 4.384],
    ["M7", 99.940, 21.664], ["M7", 99.940, 38.944], ["M7", 99.940, 56.224], ["M7", 99.940, 73.504],
    ["M7", 99.940, 90.784], ["M7", 99.940, 108.064], ["M7", 99.940, 125.344], ["M7", 99.940, 142.624],
    ["M7", 99.940, 159.904], ["M7", 99.940, 177.184], ["M7", 110.692, 4.384], ["M7", 110.692, 21.664],
    ["M7", 110.692, 38.944], ["M7", 110.692, 56.224], ["M7", 110.692, 73.504], ["M7", 110.692, 90.784],
    ["M7", 110.692, 108.064], ["M7", 110.692, 125.344], ["M7", 110.692, 142.624], ["M7", 110.692, 159.904],
    ["M7", 110.692, 177.184], ["M7", 121.444, 4.384], ["M7", 121.444, 21.664], ["M7", 121.444, 38.944],
    ["M7", 121.444, 56.224], ["M7", 121.444, 73.504], ["M7", 121.444, 90.784], ["M7", 121.444, 108.064],
    ["M7", 121.444, 125.344], ["M7", 121.444, 142.624], ["M7", 121.444, 159.904], ["M7", 121.444, 177.184],
    ["M7", 132.196, 4.384], ["M7", 132.196, 21.664], ["M7", 132.196, 38.944], ["M7", 132.196, 56.224],
    ["M7", 132.196, 73.504], ["M7", 132.196, 90.784], ["M7", 132.196, 108.064], ["M7", 132.196, 125.344],
    ["M7", 132.196, 142.624], ["M7", 132.196, 159.904], ["M7", 132.196, 177.184], ["M7", 142.948, 4.384],
    ["M7", 142.948, 21.664], ["M7", 142.948, 38.944], ["M7", 142.948, 56.224], ["M7", 142.948, 73.504],
    ["M7", 142.948, 90.784], ["M7", 142.948, 108.064], ["M7", 142.948, 125.344], ["M7", 142.948, 142.624],
    ["M7", 142.948, 159.904], ["M7", 142.948, 177.184], ["M7", 153.700, 4.384], ["M7", 153.700, 21.664],
    ["M7", 153.700, 38.944], ["M7", 153.700, 56.224], ["M7", 153.700, 73.504], ["M7", 153.700, 90.784],
    ["M7", 153.700, 108.064], ["M7", 153.700, 125.344], ["M7", 153.700, 142.624], ["M7", 153.700, 159.904],
    ["M7", 153.700, 177.184], ["M7", 164.452, 4.384], ["M7", 164.452, 21.664], ["M7", 164.452, 38.944],
    ["M7", 164.452, 56.224], ["M7", 164.452, 73.504], ["M7", 164.452, 90.784], ["M7", 164.452, 108.064],
    ["M7", 164.452, 125.344], ["M7", 164.452, 142.624], ["M7", 164.452, 159.904], ["M7", 164.452, 177.184],
    ["M7", 175.204, 4.384], ["M7", 175.204, 21.664], ["M7", 175.204, 38.944], ["M7", 175.204, 56.224],
    ["M7", 175.204, 73.504], ["M7", 175.204, 90.784], ["M7", 175.204, 108.064], ["M7", 175.204, 125.344],
    ["M7", 175.204, 142.624], ["M7", 175.204, 159.904], ["M7", 175.204, 177.184], ["M7", 185.956, 4.384],
    ["M7", 185.956, 21.664], ["M7", 185.956, 38.944], ["M7", 185.956, 56.224], ["M7", 185.956, 73.504],
    ["M7", 185.956, 90.784], ["M7", 185.956, 108.064], ["M7", 185.956, 125.344], ["M7", 185.956, 142.624],
    ["M7", 185.956, 159.904], ["M7", 185.956, 177.184], ["M7", 196.708, 4.384], ["M7", 196.708, 21.664],
    ["M7", 196.708, 38.944], ["M7", 196.708, 56.224], ["M7", 196.708, 73.504], ["M7", 196.708, 90.784],
    ["M7", 196.708, 108.064], ["M7", 196.708, 125.344], ["M7", 196.708, 142.624], ["M7", 196.708, 159.904],
    ["M7", 196.708, 177.184], ["M7", 207.460, 4.384], ["M7", 207.460, 21.664], ["M7", 207.460, 38.944],
    ["M7", 207.460, 56.224], ["M7", 207.460, 73.504], ["M7", 207.460, 90.784], ["M7", 207.460, 108.064],
    ["M7", 207.460, 125.344], ["M7", 207.460, 142.624], ["M7", 207.460, 159.904], ["M7", 207.460, 177.184],
    ["M7", 218.212, 4.384], ["M7", 218.212, 21.664], ["M7", 218.212, 38.944], ["M7", 218.212, 56.224],
    ["M7", 218.212, 73.504], ["M7", 218.212, 90.784], ["M7", 218.212, 108.064], ["M7", 218.212, 125.344],
    ["M7", 218.212, 142.624], ["M7", 218.212, 159.904], ["M7", 218.212, 177.184], ["M7", 228.964, 4.384],
    ["M7", 228.964, 21.664], ["M7", 228.964, 38.944], ["M7", 228.964, 56.224], ["M7", 228.964, 73.504],
    ["M7", 228.964, 90.784], ["M7", 228.964, 108.064], ["M7", 228.964, 125.344], ["M7", 228.964, 142.624],
    ["M7", 228.964, 159.904], ["M7", 228.964, 177.184], ["M7", 239.716, 4.384], ["M7", 239.716, 21.664],
    ["M7", 239.716, 38.944], ["M7", 239.716, 56.224], ["M7", 239.716, 73.504], ["M7", 239.716, 90.784],
    ["M7", 239.716, 108.064], ["M7", 239.716, 125.344], ["M7", 239.716, 142.624], ["M7", 239.716, 159.904],
    ["M7", 239.716, 177.184], ["M7", 250.468, 4.384], ["M7", 250.468, 21.664], ["M7", 250.468, 38.944],
    ["M7", 250.468, 56.224], ["M7", 250.468, 73.504], ["M7", 250.468, 90.784], ["M7", 250.468, 108.064],
    ["M7", 250.468, 125.344], ["M7", 250.468, 142.624], ["M7", 250.468, 159.904], ["M7", 250.468, 177.184],
    ["M7", 261.220, 4.384], ["M7", 261.220, 21.664], ["M7", 261.220, 38.944], ["M7", 261.220, 56.224],
    ["M7", 261.220, 73.504], ["M7", 261.220, 90.784], ["M7", 261.220, 108.064], ["M7", 261.220, 125.344],
    ["M7", 261.220, 142.624], ["M7", 261.220, 159.904], ["M7", 261.220, 177.184], ["M7", 271.972, 4.384],
    ["M7", 271.972, 21.664], ["M7", 271.972, 38.944], ["M7", 271.972, 56.224], ["M7", 271.972, 73.504],
    ["M7", 271.972, 90.784], ["M7", 271.972, 108.064], ["M7", 271.972, 125.344], ["M7", 271.972, 142.624],
    ["M7", 271.972, 159.904], ["M7", 271.972, 177.184], ["M7", 282.724, 4.384], ["M7", 282.724, 21.664],
    ["M7", 282.724, 38.944], ["M7", 282.724, 56.224], ["M7", 282.724, 73.504], ["M7", 282.724, 90.784],
    ["M7", 282.724, 108.064], ["M7", 282.724, 125.344], ["M7", 282.724, 142.624], ["M7", 282.724, 159.904],
    ["M7", 282.724, 177.184], ["M7", 293.476, 4.384], ["M7", 293.476, 21.664], ["M7", 293.476, 38.944],
    ["M7", 293.476, 56.224], ["M7", 293.476, 73.504], ["M7", 293.476, 90.784], ["M7", 293.476, 108.064],
    ["M7", 293.476, 125.344], ["M7", 293.476, 142.624], ["M7", 293.476, 159.904], ["M7", 293.476, 177.184],
    ["M7", 304.228, 4.384], ["M7", 304.228, 21.664], ["M7", 304.228, 38.944], ["M7", 304.228, 56.224],
    ["M7", 304.228, 73.504], ["M7", 304.228, 90.784], ["M7", 304.228, 108.064], ["M7", 304.228, 125.344],
    ["M7", 304.228, 142.624], ["M7", 304.228, 159.904], ["M7", 304.228, 177.184], ["M7", 314.980, 4.384],
    ["M7", 314.980, 21.664], ["M7", 314.980, 38.944], ["M7", 314.980, 56.224], ["M7", 314.980, 73.504],
    ["M7", 314.980, 90.784], ["M7", 314.980, 108.064], ["M7", 314.980, 125.344], ["M7", 314.980, 142.624],
    ["M7", 314.980, 159.904], ["M7", 314.980, 177.184], ["M7", 325.732, 4.384], ["M7", 325.732, 21.664],
    ["M7", 325.732, 38.944], ["M7", 325.732, 56.224], ["M7", 325.732, 73.504], ["M7", 325.732, 90.784],
    ["M7", 325.732, 108.064], ["M7", 325.732, 125.344], ["M7", 325.732, 142.624], ["M7", 325.732, 159.904],
    ["M7", 325.732, 177.184], ["M7", 336.484, 4.384], ["M7", 336.484, 21.664], ["M7", 336.484, 38.944],
    ["M7", 336.484, 56.224], ["M7", 336.484, 73.504], ["M7", 336.484, 90.784], ["M7", 336.484, 108.064],
    ["M7", 336.484, 125.344], ["M7", 336.484, 142.624], ["M7", 336.484, 159.904], ["M7", 336.484, 177.184],
    ["M7", 347.236, 4.384], ["M7", 347.236, 21.664], ["M7", 347.236, 38.944], ["M7", 347.236, 56.224],
    ["M7", 347.236, 73.504], ["M7", 347.236, 90.784], ["M7", 347.236, 108.064], ["M7", 347.236, 125.344],
    ["M7", 347.236, 142.624], ["M7", 347.236, 159.904], ["M7", 347.236, 177.184], ["M7", 357.988, 4.384],
    ["M7", 357.988, 21.664], ["M7", 357.988, 38.944], ["M7", 357.988, 56.224], ["M7", 357.988, 73.504],
    ["M7", 357.988, 90.784], ["M7", 357.988, 108.064], ["M7", 357.988, 125.344], ["M7", 357.988, 142.624],
    ["M7", 357.988, 159.904], ["M7", 357.988, 177.184], ["M7", 368.740, 4.384], ["M7", 368.740, 21.664],
    ["M7", 368.740, 38.944], ["M7", 368.740, 56.224], ["M7", 368.740, 73.504], ["M7", 368.740, 90.784],
    ["M7", 368.740, 108.064], ["M7", 368.740, 125.344], ["M7", 368.740, 142.624], ["M7", 368.740, 159.904],
    ["M7", 368.740, 177.184], ["M7", 379.492, 4.384], ["M7", 379.492, 21.664], ["M7", 379.492, 38.944],
    ["M7", 379.492, 56.224], ["M7", 379.492, 73.504], ["M7", 379.492, 90.784], ["M7", 379.492, 108.064],
    ["M7", 379.492, 125.344], ["M7", 379.492, 142.624], ["M7", 379.492, 159.904], ["M7", 379.492, 177.184],
    ["M7", 390.244, 4.384], ["M7", 390.244, 21.664], ["M7", 390.244, 38.944], ["M7", 390.244, 56.224],
    ["M7", 390.244, 73.504], ["M7", 390.244, 90.784], ["M7", 390.244, 108.064], ["M7", 390.244, 125.344],
    ["M7", 390.244, 142.624], ["M7", 390.244, 159.904], ["M7", 390.244, 177.184], ["M7", 400.996, 4.384],
    ["M7", 400.996, 21.664], ["M7", 400.996, 38.944], ["M7", 400.996, 56.224], ["M7", 400.996, 73.504],
    ["M7", 400.996, 90.784], ["M7", 400.996, 108.064], ["M7", 400.996, 125.344], ["M7", 400.996, 142.624],
    ["M7", 400.996, 159.904], ["M7", 400.996, 177.184], ["M7", 411.748, 4.384], ["M7", 411.748, 21.664],
    ["M7", 411.748, 38.944], ["M7", 411.748, 56.224], ["M7", 411.748, 73.504], ["M7", 411.748, 90.784],
    ["M7", 411.748, 108.064], ["M7", 411.748, 125.344], ["M7", 411.748, 142.624], ["M7", 411.748, 159.904],
    ["M7", 411.748, 177.184], ["M7", 422.500, 4.384], ["M7", 422.500, 21.664], ["M7", 422.500, 38.944],
    ["M7", 422.500, 56.224], ["M7", 422.500, 73.504], ["M7", 422.500, 90.784], ["M7", 422.500, 108.064],
    ["M7", 422.500, 125.344], ["M7", 422.500, 142.624], ["M7", 422.500, 159.904], ["M7", 422.500, 177.184],
    ["M7", 433.252, 4.384], ["M7", 433.252, 21.664], ["M7", 433.252, 38.944], ["M7", 433.252, 56.224],
    ["M7", 433.252, 73.504], ["M7", 433.252, 90.784], ["M7", 433.252, 108.064], ["M7", 433.252, 125.344],
    ["M7", 433.252, 142.624], ["M7", 433.252, 159.904], ["M7", 433.252, 177.184], ["M7", 444.004, 4.384],
    ["M7", 444.004, 21.664], ["M7", 444.004, 38.944], ["M7", 444.004, 56.224], ["M7", 444.004, 73.504],
    ["M7", 444.004, 90.784], ["M7", 444.004, 108.064], ["M7", 444.004, 125.344], ["M7", 444.004, 142.624],
    ["M7", 444.004, 159.904], ["M7", 444.004, 177.184]
]
sources.VSS = [
    ["M7", 2.500, 4.000], ["M7", 2.500, 21.280], ["M7", 2.500, 38.560], ["M7", 2.500, 55.840],
    ["M7", 2.500, 73.120], ["M7", 2.500, 90.400], ["M7", 2.500, 107.680], ["M7", 2.500, 124.960],
    ["M7", 2.500, 142.240], ["M7", 2.500, 159.520], ["M7", 2.500, 176.800], ["M7", 13.252, 4.000],
    ["M7", 13.252, 21.280], ["M7", 13.252, 38.560], ["M7", 13.252, 55.840], ["M7", 13.252, 73.120],
    ["M7", 13.252, 90.400], ["M7", 13.252, 107.680], ["M7", 13.252, 124.960], ["M7", 13.252, 142.240],
    ["M7", 13.252, 159.520], ["M7", 13.252, 176.800], ["M7", 24.004, 4.000], ["M7", 24.004, 21.280],
    ["M7", 24.004, 38.560], ["M7", 24.004, 55.840], ["M7", 24.004, 73.120], ["M7", 24.004, 90.400],
    ["M7", 24.004, 107.680], ["M7", 24.004, 124.960], ["M7", 24.004, 142.240], ["M7", 24.004, 159.520],
    ["M7", 24.004, 176.800], ["M7", 34.756, 4.000], ["M7", 34.756, 21.280], ["M7", 34.756, 38.560],
    ["M7", 34.756, 55.840], ["M7", 34.756, 73.120], ["M7", 34.756, 90.400], ["M7", 34.756, 107.680],
    ["M7", 34.756, 124.960], ["M7", 34.756, 142.240], ["M7", 34.756, 159.520], ["M7", 34.756, 176.800],
    ["M7", 45.508, 4.000], ["M7", 45.508, 21.280], ["M7", 45.508, 38.560], ["M7", 45.508, 55.840],
    ["M7", 45.508, 73.120], ["M7", 45.508, 90.400], ["M7", 45.508, 107.680], ["M7", 45.508, 124.960],
    ["M7", 45.508, 142.240], ["M7", 45.508, 159.520], ["M7", 45.508, 176.800], ["M7", 56.260, 4.000],
    ["M7", 56.260, 21.280], ["M7", 56.260, 38.560], ["M7", 56.260, 55.840], ["M7", 56.260, 73.120],
    ["M7", 56.260, 90.400], ["M7", 56.260, 107.680], ["M7", 56.260, 124.960], ["M7", 56.260, 142.240],
    ["M7", 56.260, 159.520], ["M7", 56.260, 176.800], ["M7", 67.012, 4.000], ["M7", 67.012, 21.280],
    ["M7", 67.012, 38.560], ["M7", 67.012, 55.840], ["M7", 67.012, 73.120], ["M7", 67.012, 90.400],
    ["M7", 67.012, 107.680], ["M7", 67.012, 124.960], ["M7", 67.012, 142.240], ["M7", 67.012, 159.520],
    ["M7", 67.012, 176.800], ["M7", 77.764, 4.000], ["M7", 77.764, 21.280], ["M7", 77.764, 38.560],
    ["M7", 77.764, 55.840], ["M7", 77.764, 73.120], ["M7", 77.764, 90.400], ["M7", 77.764, 107.680],
    ["M7", 77.764, 124.960], ["M7", 77.764, 142.240], ["M7", 77.764, 159.520], ["M7", 77.764, 176.800],
    ["M7", 88.516, 4.000], ["M7", 88.516, 21.280], ["M7", 88.516, 38.560], ["M7", 88.516, 55.840],
    ["M7", 88.516, 73.120], ["M7", 88.516, 90.400], ["M7", 88.516, 107.680], ["M7", 88.516, 124.960],
    ["M7", 88.516, 142.240], ["M7", 88.516, 159.520], ["M7", 88.516, 176.800], ["M7", 99.268, 4.000],
    ["M7", 99.268, 21.280], ["M7", 99.268, 38.560], ["M7", 99.268, 55.840], ["M7", 99.268, 73.120],
    ["M7", 99.268, 90.400], ["M7", 99.268, 107.680], ["M7", 99.268, 124.960], ["M7", 99.268, 142.240],
    ["M7", 99.268, 159.520], ["M7", 99.268, 176.800], ["M7", 110.020, 4.000], ["M7", 110.020, 21.280],
    ["M7", 110.020, 38.560], ["M7", 110.020, 55.840], ["M7", 110.020, 73.120], ["M7", 110.020, 90.400],
    ["M7", 110.020, 107.680], ["M7", 110.020, 124.960], ["M7", 110.020, 142.240], ["M7", 110.020, 159.520],
    ["M7", 110.020, 176.800], ["M7", 120.772, 4.000], ["M7", 120.772, 21.280], ["M7", 120.772, 38.560],
    ["M7", 120.772, 55.840], ["M7", 120.772, 73.120], ["M7", 120.772, 90.400], ["M7", 120.772, 107.680],
    ["M7", 120.772, 124.960], ["M7", 120.772, 142.240], ["M7", 120.772, 159.520], ["M7", 120.772, 176.800],
    ["M7", 131.524, 4.000], ["M7", 131.524, 21.280], ["M7", 131.524, 38.560], ["M7", 131.524, 55.840],
    ["M7", 131.524, 73.120], ["M7", 131.524, 90.400], ["M7", 131.524, 107.680], ["M7", 131.524, 124.960],
    ["M7", 131.524, 142.240], ["M7", 131.524, 159.520], ["M7", 131.524, 176.800], ["M7", 142.276, 4.000],
    ["M7", 142.276, 21.280], ["M7", 142.276, 38.560], ["M7", 142.276, 55.840], ["M7", 142.276, 73.120],
    ["M7", 142.276, 90.400], ["M7", 142.276, 107.680], ["M7", 142.276, 124.960], ["M7", 142.276, 142.240],
    ["M7", 142.276, 159.520], ["M7", 142.276, 176.800], ["M7", 153.028, 4.000], ["M7", 153.028, 21.280],
    ["M7", 153.028, 38.560], ["M7", 153.028, 55.840], ["M7", 153.028, 73.120], ["M7", 153.028, 90.400],
    ["M7", 153.028, 107.680], ["M7", 153.028, 124.960], ["M7", 153.028, 142.240], ["M7", 153.028, 159.520],
    ["M7", 153.028, 176.800], ["M7", 163.780, 4.000], ["M7", 163.780, 21.280], ["M7", 163.780, 38.560],
    ["M7", 163.780, 55.840], ["M7", 163.780, 73.120], ["M7", 163.780, 90.400], ["M7", 163.780, 107.680],
    ["M7", 163.780, 124.960], ["M7", 163.780, 142.240], ["M7", 163.780, 159.520], ["M7", 163.780, 176.800],
    ["M7", 174.532, 4.000], ["M7", 174.532, 21.280], ["M7", 174.532, 38.560], ["M7", 174.532, 55.840],
    ["M7", 174.532, 73.120], ["M7", 174.532, 90.400], ["M7", 174.532, 107.680], ["M7", 174.532, 124.960],
    ["M7", 174.532, 142.240], ["M7", 174.532, 159.520], ["M7", 174.532, 176.800], ["M7", 185.284, 4.000],
    ["M7", 185.284, 21.280], ["M7", 185.284, 38.560], ["M7", 185.284, 55.840], ["M7", 185.284, 73.120],
    ["M7", 185.284, 90.400], ["M7", 185.284, 107.680], ["M7", 185.284, 124.960], ["M7", 185.284, 142.240],
    ["M7", 185.284, 159.520], ["M7", 185.284, 176.800], ["M7", 196.036, 4.000], ["M7", 196.036, 21.280],
    ["M7", 196.036, 38.560], ["M7", 196.036, 55.840], ["M7", 196.036, 73.120], ["M7", 196.036, 90.400],
    ["M7", 196.036, 107.680], ["M7", 196.036, 124.960], ["M7", 196.036, 142.240], ["M7", 196.036, 159.520],
    ["M7", 196.036, 176.800], ["M7", 206.788, 4.000], ["M7", 206.788, 21.280], ["M7", 206.788, 38.560],
    ["M7", 206.788, 55.840], ["M7", 206.788, 73.120], ["M7", 206.788, 90.400], ["M7", 206.788, 107.680],
    ["M7", 206.788, 124.960], ["M7", 206.788, 142.240], ["M7", 206.788, 159.520], ["M7", 206.788, 176.800],
    ["M7", 217.540, 4.000], ["M7", 217.540, 21.280], ["M7", 217.540, 38.560], ["M7", 217.540, 55.840],
    ["M7", 217.540, 73.120], ["M7", 217.540, 90.400], ["M7", 217.540, 107.680], ["M7", 217.540, 124.960],
    ["M7", 217.540, 142.240], ["M7", 217.540, 159.520], ["M7", 217.540, 176.800], ["M7", 228.292, 4.000],
    ["M7", 228.292, 21.280], ["M7", 228.292, 38.560], ["M7", 228.292, 55.840], ["M7", 228.292, 73.120],
    ["M7", 228.292, 90.400], ["M7", 228.292, 107.680], ["M7", 228.292, 124.960], ["M7", 228.292, 142.240],
    ["M7", 228.292, 159.520], ["M7", 228.292, 176.800], ["M7", 239.044, 4.000], ["M7", 239.044, 21.280],
    ["M7", 239.044, 38.560], ["M7", 239.044, 55.840], ["M7", 239.044, 73.120], ["M7", 239.044, 90.400],
    ["M7", 239.044, 107.680], ["M7", 239.044, 124.960], ["M7", 239.044, 142.240], ["M7", 239.044, 159.520],
    ["M7", 239.044, 176.800], ["M7", 249.796, 4.000], ["M7", 249.796, 21.280], ["M7", 249.796, 38.560],
    ["M7", 249.796, 55.840], ["M7", 249.796, 73.120], ["M7", 249.796, 90.400], ["M7", 249.796, 107.680],
    ["M7", 249.796, 124.960], ["M7", 249.796, 142.240], ["M7", 249.796, 159.520], ["M7", 249.796, 176.800],
    ["M7", 260.548, 4.000], ["M7", 260.548, 21.280], ["M7", 260.548, 38.560], ["M7", 260.548, 55.840],
    ["M7", 260.548, 73.120], ["M7", 260.548, 90.400], ["M7", 260.548, 107.680], ["M7", 260.548, 124.960],
    ["M7", 260.548, 142.240], ["M7", 260.548, 159.520], ["M7", 260.548, 176.800], ["M7", 271.300, 4.000],
    ["M7", 271.300, 21.280], ["M7", 271.300, 38.560], ["M7", 271.300, 55.840], ["M7", 271.300, 73.120],
    ["M7", 271.300, 90.400], ["M7", 271.300, 107.680], ["M7", 271.300, 124.960], ["M7", 271.300, 142.240],
    ["M7", 271.300, 159.520], ["M7", 271.300, 176.800], ["M7", 282.052, 4.000], ["M7", 282.052, 21.280],
    ["M7", 282.052, 38.560], ["M7", 282.052, 55.840], ["M7", 282.052, 73.120], ["M7", 282.052, 90.400],
    ["M7", 282.052, 107.680], ["M7", 282.052, 124.960], ["M7", 282.052, 142.240], ["M7", 282.052, 159.520],
    ["M7", 282.052, 176.800], ["M7", 292.804, 4.000], ["M7", 292.804, 21.280], ["M7", 292.804, 38.560],
    ["M7", 292.804, 55.840], ["M7", 292.804, 73.120], ["M7", 292.804, 90.400], ["M7", 292.804, 107.680],
    ["M7", 292.804, 124.960], ["M7", 292.804, 142.240], ["M7", 292.804, 159.520], ["M7", 292.804, 176.800],
    ["M7", 303.556, 4.000], ["M7", 303.556, 21.280], ["M7", 303.556, 38.560], ["M7", 303.556, 55.840],
    ["M7", 303.556, 73.120], ["M7", 303.556, 90.400], ["M7", 303.556, 107.680], ["M7", 303.556, 124.960],
    ["M7", 303.556, 142.240], ["M7", 303.556, 159.520], ["M7", 303.556, 176.800], ["M7", 314.308, 4.000],
    ["M7", 314.308, 21.280], ["M7", 314.308, 38.560], ["M7", 314.308, 55.840], ["M7", 314.308, 73.120],
    ["M7", 314.308, 90.400], ["M7", 314.308, 107.680], ["M7", 314.308, 124.960], ["M7", 314.308, 142.240],
    ["M7", 314.308, 159.520], ["M7", 314.308, 176.800], ["M7", 325.060, 4.000], ["M7", 325.060, 21.280],
    ["M7", 325.060, 38.560], ["M7", 325.060, 55.840], ["M7", 325.060, 73.120], ["M7", 325.060, 90.400],
    ["M7", 325.060, 107.680], ["M7", 325.060, 124.960], ["M7", 325.060, 142.240], ["M7", 325.060, 159.520],
    ["M7", 325.060, 176.800], ["M7", 335.812, 4.000], ["M7", 335.812, 21.280], ["M7", 335.812, 38.560],
    ["M7", 335.812, 55.840], ["M7", 335.812, 73.120], ["M7", 335.812, 90.400], ["M7", 335.812, 107.680],
    ["M7", 335.812, 124.960], ["M7", 335.812, 142.240], ["M7", 335.812, 159.520], ["M7", 335.812, 176.800],
    ["M7", 346.564, 4.000], ["M7", 346.564, 21.280], ["M7", 346.564, 38.560], ["M7", 346.564, 55.840],
    ["M7", 346.564, 73.120], ["M7", 346.564, 90.400], ["M7", 346.564, 107.680], ["M7", 346.564, 124.960],
    ["M7", 346.564, 142.240], ["M7", 346.564, 159.520], ["M7", 346.564, 176.800], ["M7", 357.316, 4.000],
    ["M7", 357.316, 21.280], ["M7", 357.316, 38.560], ["M7", 357.316, 55.840], ["M7", 357.316, 73.120],
    ["M7", 357.316, 90.400], ["M7", 357.316, 107.680], ["M7", 357.316, 124.960], ["M7", 357.316, 142.240],
    ["M7", 357.316, 159.520], ["M7", 357.316, 176.800], ["M7", 368.068, 4.000], ["M7", 368.068, 21.280],
    ["M7", 368.068, 38.560], ["M7", 368.068, 55.840], ["M7", 368.068, 73.120], ["M7", 368.068, 90.400],
    ["M7", 368.068, 107.680], ["M7", 368.068, 124.960], ["M7", 368.068, 142.240], ["M7", 368.068, 159.520],
    ["M7", 368.068, 176.800], ["M7", 378.820, 4.000], ["M7", 378.820, 21.280], ["M7", 378.820, 38.560],
    ["M7", 378.820, 55.840], ["M7", 378.820, 73.120], ["M7", 378.820, 90.400], ["M7", 378.820, 107.680],
    ["M7", 378.820, 124.960], ["M7", 378.820, 142.240], ["M7", 378.820, 159.520], ["M7", 378.820, 176.800],
    ["M7", 389.572, 4.000], ["M7", 389.572, 21.280], ["M7", 389.572, 38.560], ["M7", 389.572, 55.840],
    ["M7", 389.572, 73.120], ["M7", 389.572, 90.400], ["M7", 389.572, 107.680], ["M7", 389.572, 124.960],
    ["M7", 389.572, 142.240], ["M7", 389.572, 159.520], ["M7", 389.572, 176.800], ["M7", 400.324, 4.000],
    ["M7", 400.324, 21.280], ["M7", 400.324, 38.560], ["M7", 400.324, 55.840], ["M7", 400.324, 73.120],
    ["M7", 400.324, 90.400], ["M7", 400.324, 107.680], ["M7", 400.324, 124.960], ["M7", 400.324, 142.240],
    ["M7", 400.324, 159.520], ["M7", 400.324, 176.800], ["M7", 411.076, 4.000], ["M7", 411.076, 21.280],
    ["M7", 411.076, 38.560], ["M7", 411.076, 55.840], ["M7", 411.076, 73.120], ["M7", 411.076, 90.400],
    ["M7", 411.076, 107.680], ["M7", 411.076, 124.960], ["M7", 411.076, 142.240], ["M7", 411.076, 159.520],
    ["M7", 411.076, 176.800], ["M7", 421.828, 4.000], ["M7", 421.828, 21.280], ["M7", 421.828, 38.560],
    ["M7", 421.828, 55.840], ["M7", 421.828, 73.120], ["M7", 421.828, 90.400], ["M7", 421.828, 107.680],
    ["M7", 421.828, 124.960], ["M7", 421.828, 142.240], ["M7", 421.828, 159.520], ["M7", 421.828, 176.800],
    ["M7", 432.580, 4.000], ["M7", 432.580, 21.280], ["M7", 432.580, 38.560], ["M7", 432.580, 55.840],
    ["M7", 432.580, 73.120], ["M7", 432.580, 90.400], ["M7", 432.580, 107.680], ["M7", 432.580, 124.960],
    ["M7", 432.580, 142.240], ["M7", 432.580, 159.520], ["M7", 432.580, 176.800], ["M7", 443.332, 4.000],
    ["M7", 443.332, 21.280], ["M7", 443.332, 38.560], ["M7", 443.332, 55.840], ["M7", 443.332, 73.120],
    ["M7", 443.332, 90.400], ["M7", 443.332, 107.680], ["M7", 443.332, 124.960], ["M7", 443.332, 142.240],
    ["M7", 443.332, 159.520], ["M7", 443.332, 176.800]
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
names  = ["attr_tag[7]", "attr_tag[8]", "attr_tag[11]", "attr_tag[12]", "lite_awaddr[0]", "lite_awaddr[1]", "lite_araddr[0]", "lite_araddr[1]"]
reason = "a returned beat's slot and buffer follow from the dense index bits 6:0 and the window's two lowest bits, so the other tag bits come back unread; the AXI4-Lite registers are 32-bit words, so the byte address bits 1:0 are not decoded"

# Sustained rates of the streams of the interface datasheet, section 6.9,
# as the top bench's workload run prints them. The mesh and the attribute
# beats are also judged as cycles a triangle and a beat by the locked
# goals, each the worse of the two IDLE_LIMIT settings; these hold each
# stream to the write bound of the remap windows that the run measured (the
# stream as sent), whose value moves with the window sizes, so each figure
# is the rate over that bound.
[[goal]]
figure = "bench_rate_strip_b1_of_limit"
min    = 1.0

[[goal]]
figure = "bench_rate_strip_b2_of_limit"
min    = 1.0

[[goal]]
figure = "bench_rate_list_b1_of_limit"
min    = 1.0

[[goal]]
figure = "bench_rate_beats_b4_of_limit"
min    = 1.0

# The same streams with IDLE_LIMIT at its reset value, 0x100, where an idle
# flush may close a window while the merge is held
[[goal]]
figure = "bench_rate_strip_b1_idle_reset_of_limit"
min    = 1.0

[[goal]]
figure = "bench_rate_strip_b2_idle_reset_of_limit"
min    = 1.0

[[goal]]
figure = "bench_rate_list_b1_idle_reset_of_limit"
min    = 1.0

[[goal]]
figure = "bench_rate_beats_b4_idle_reset_of_limit"
min    = 1.0
