# ============================================================================
# 11_cts_repair.tcl  Setup and hold repair on the clock trees
# ============================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/vcp_top/settings.tcl

set ::clock_tree_built 1
open_top_stage 10_cts $timing_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
set hold_list $stage_dir/reports/hold_buffers.txt
file delete $hold_list
repair_hold_listed $hold_margin_ps $hold_list

detailed_placement
check_placement -verbose

save_stage 11_cts_repair

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
lassign [listed_hold_buffers [list $hold_list]] hold_buffers hold_area
set counts [cell_counts $block]
set cell_area [expr {[dict get $counts area_um2] - [macro_area_um2 $block]}]
set share [expr {100.0 * $hold_area / $cell_area}]
set figures [dict create hold_buffers $hold_buffers hold_area_um2 $hold_area \
                 cell_area_um2 $cell_area hold_area_pct $share]
set figures [dict merge $figures [corner_slacks [string tolower $timing_corners]]]
write_summary $stage_dir/reports/cts_repair.txt $figures
puts [format "hold buffers: %d cells, %.1f um2, %.2f%% of cell area" $hold_buffers $hold_area $share]
if {$share >= $hold_buffer_max_pct} {
    puts "hold buffers: over the ${hold_buffer_max_pct}% budget"
}
