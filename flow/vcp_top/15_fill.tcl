# ============================================================================
# 15_fill.tcl  Decap and filler cells in every free site
# ============================================================================

source flow/common/setup.tcl
source flow/vcp_top/settings.tcl

set ::clock_tree_built 1
# The route to fill, 14_detail_route unless a failed route is taken on
set route_source [expr {[info exists ::env(ROUTE_SOURCE)] ? $::env(ROUTE_SOURCE) : "14_detail_route"}]
open_top_stage $route_source

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 15_fill
