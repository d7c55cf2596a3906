# ============================================================================
# 16_fill.tcl  Decap and filler cells in every free site
# ============================================================================

source flow/common/setup.tcl
source flow/vcp_lane/settings.tcl

set ::clock_tree_built 1
open_stage 15_detail_route

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 16_fill
