# ============================================================================
# 15_fill.tcl  Decap and filler cells in every free site
# ============================================================================

source flow/common/setup.tcl
source flow/vcp_top/settings.tcl

set ::clock_tree_built 1
open_top_stage 14_detail_route

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 15_fill
