# ============================================================================
# 10_abstract.tcl  Lane abstract and slow-corner timing view
# ============================================================================

source flow/common/setup.tcl

# These views come from the placed lane with ideal clocks, so the top can
# start; the routed lane replaces them.
set flow_sdc constraints/vcp_lane_views.sdc
open_stage 8_detail_place
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $stage_dir/vcp_lane.lef
write_timing_model -library_name vcp_lane_ss -cell_name vcp_lane $stage_dir/vcp_lane_ss.lib
