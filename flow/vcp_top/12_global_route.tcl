# ============================================================================
# 12_global_route.tcl  Global routing on M2 to M7
# ============================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/vcp_top/settings.tcl

set ::clock_tree_built 1
open_top_stage 11_shift_hold $timing_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_layer-$max_routing_layer

# The route must end without overflow, so congestion is not allowed.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $stage_dir/reports/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
puts "global route: before repair [corner_slacks [string tolower $timing_corners]]"

# Only hold is repaired here. Setup repair and repair_design on the routes
# added 34,000 buffers and resized 50,000 cells, after which the band could
# no longer be routed, so setup stands as repaired on the placement.
global_route -start_incremental
set hold_list $stage_dir/reports/hold_buffers_route.txt
file delete $hold_list
repair_hold_listed $route_hold_margin_ps $hold_list
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_repair.rpt

check_placement -verbose
save_stage 12_global_route

estimate_parasitics -global_routing
write_summary $stage_dir/reports/global_route.txt [corner_slacks [string tolower $timing_corners]]
