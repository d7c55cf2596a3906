# ============================================================================
# 12_cts_repair.tcl  Setup and hold repair on the clock trees
# ============================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/vcp_lane/settings.tcl

set ::clock_tree_built 1
open_stage 11_cts $timing_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_design
repair_timing -setup

if {[sta::worst_slack_cmd max] < 0} {
    unset_dont_use $slvt_cells
    repair_timing -setup
    set_dont_use $slvt_cells
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
set hold_list $stage_dir/reports/hold_buffers.txt
file delete $hold_list
repair_hold_listed $hold_margin_ps $hold_list

detailed_placement
check_placement -verbose

save_stage 12_cts_repair

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
lassign [listed_hold_buffers [list $hold_list]] hold_buffers hold_area
set cell_area [dict get [cell_counts $block] area_um2]
set share [expr {100.0 * $hold_area / $cell_area}]
set figures [dict create hold_buffers $hold_buffers hold_area_um2 $hold_area \
                 cell_area_um2 $cell_area hold_area_pct $share]
set figures [dict merge $figures [corner_slacks [string tolower $timing_corners]]]
write_summary $stage_dir/reports/cts_repair.txt $figures
puts [format "hold buffers: %d cells, %.1f um2, %.2f%% of cell area" $hold_buffers $hold_area $share]
if {$share >= $hold_buffer_max_pct} {
    puts "hold buffers: over the ${hold_buffer_max_pct}% budget"
}
