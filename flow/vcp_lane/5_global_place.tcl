# ============================================================================
# 5_global_place.tcl  Timing-driven global placement
# ============================================================================

source flow/common/setup.tcl
source flow/vcp_lane/settings.tcl

open_stage 4_scan_swap
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# The timing-driven placer sizes cells as it goes; kept off SLVT it would
# otherwise double the synthesized SLVT share.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
global_placement -timing_driven -routability_driven -density $place_density

save_stage 5_global_place
