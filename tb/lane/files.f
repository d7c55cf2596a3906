// ============================================================================
// files.f  Lane testbench sources in compile order
// ============================================================================
tb/lane/vcp_lane_ref_pkg.sv
tb/lane/vcp_lane_stim_pkg.sv
tb/lane/vcp_lane_tb.sv
