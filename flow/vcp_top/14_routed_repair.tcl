# ============================================================================
# 14_routed_repair.tcl  Timing repair on the extracted route
# ============================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/route.tcl
source flow/vcp_top/settings.tcl
source tools/layout_hooks.tcl

set ::clock_tree_built 1
open_top_stage 14_detail_route $timing_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_layer-$max_routing_layer

set corners [string tolower $timing_corners]
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extract_options
puts "routed repair: before [corner_slacks $corners]"

# Setup is repaired on the extracted wires, where the detours of the band
# show; the placement estimate ahead of the route missed them by up to
# 200 ps. Each round routes the changed nets again and extracts anew, and a
# round that loses is taken back. The rail via keep-outs stand as in the
# first route.
set keepouts [cap_rail_vias $rail_via_cap_um $rail_via_keepout_um 0]
repair_on_route $routed_repair_rounds $routed_setup_margin_ps $route_hold_margin_ps \
    $extract_options [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

set violations [route_violations $stage_dir/reports/route_check_repair.rpt]
set antennas [check_antennas -report_file $stage_dir/reports/antenna_repair.txt]
puts "routed repair: $violations route violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
    save_stage 14_routed_repair_failed
    error "routed repair: the route is no longer clean"
}
save_stage 14_routed_repair

extract_parasitics -for_timing {*}$extract_options
write_summary $stage_dir/reports/routed_repair.txt [corner_slacks $corners]
