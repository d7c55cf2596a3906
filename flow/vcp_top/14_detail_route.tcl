# ============================================================================
# 14_detail_route.tcl  Detailed routing, which must end clean
# ============================================================================

source flow/common/setup.tcl
source flow/common/route.tcl
source flow/vcp_top/settings.tcl

set ::clock_tree_built 1
open_top_stage 13_antenna
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_layer-$max_routing_layer

set keepouts [cap_rail_vias $rail_via_cap_um $rail_via_keepout_um]
puts "detailed route: [llength $keepouts] M2 end caps and V1 keep-outs at rail vias"

detailed_route -output_drc $stage_dir/reports/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

set violations [route_violations $stage_dir/reports/route_check.rpt]
set antennas [check_antennas -report_file $stage_dir/reports/antenna_routed.txt]
puts "detailed route: $violations violations, $antennas antenna violations"

# A route with violations is kept apart for study, and the stage fails.
if {$violations > 0 || $antennas > 0} {
    save_stage 14_detail_route_failed
    error "detailed route: not clean"
}
save_stage 14_detail_route
