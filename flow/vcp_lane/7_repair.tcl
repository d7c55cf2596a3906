# ============================================================================
# 7_repair.tcl  Electrical and setup repair at the slow corner
# ============================================================================

source flow/common/setup.tcl
source flow/vcp_lane/settings.tcl

open_stage 6_scan_stitch
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Repair without SLVT first, so that the leakiest cells (about ten times
# RVT) go only to the paths that still miss after sizing and buffering.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells

# Every port that switches gets a buffer of its own, which the top's
# timing views and the sign-off's electrical check expect.
buffer_ports
repair_design
repair_timing -setup

if {[sta::worst_slack_cmd max] < 0} {
    unset_dont_use $slvt_cells
    repair_timing -setup
}

# Hold waits for the clock tree: with ideal clocks it would only pad paths
# that the tree will change.

save_stage 7_repair
