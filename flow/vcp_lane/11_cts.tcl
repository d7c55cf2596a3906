# ============================================================================
# 11_cts.tcl  Clock trees for clk_sc, clk_core and scan_clk
# ============================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/vcp_lane/settings.tcl

open_stage 8_detail_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Each tree starts at its clock mux, so scan_clk shares the trunks of
# clk_sc and clk_core. Gated branches behind the ICGs are balanced against
# the free ones within the skew bound.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew_ps -apply_ndr root_only
report_cts -out_file $stage_dir/reports/cts.txt

# Port budgets count from the mean register arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose

save_stage 11_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_clock_tree_figures $stage_dir/reports/clock_tree_11_cts.txt [clock_tree_figures default]
