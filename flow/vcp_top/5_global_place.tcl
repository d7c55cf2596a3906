# ============================================================================
# 5_global_place.tcl  Global placement within the regions
# ============================================================================

source flow/common/setup.tcl
source flow/vcp_top/settings.tcl

open_top_stage 4_scan_swap
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Placement is driven by wire length alone. Timing-driven placement buffers
# as it goes, and its buffers, which join no region, were crowded into the
# edge strips and channels, the only room that the regions leave.
global_placement -routability_driven -density $place_density

save_stage 5_global_place
