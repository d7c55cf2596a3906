# ============================================================================
# 17_final.tcl  Final database, DEF, netlist, parasitics and reports
# ============================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/vcp_lane/settings.tcl

set ::clock_tree_built 1
open_stage 16_fill $timing_corners

# Database and DEF go out before extraction, which drops the router's
# patches from the session.
save_stage 17_final
write_def $stage_dir/final.def
write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER* DECAP*}] $stage_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set reports $stage_dir/reports
set block [ord::get_db_block]
set corners [string tolower $timing_corners]

foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 3 -digits 1 > $reports/final_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1 > $reports/final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

# Hold buffers of the repairs behind the tree that are still in place.
set dbu [$block getDbUnitsPerMicron]
lassign [listed_hold_buffers [list $reports/hold_buffers.txt $reports/hold_buffers_route.txt]] \
    hold_buffers hold_area

set counts [cell_counts $block]
set cell_area [expr {[dict get $counts area_um2] - [fill_area_um2 $block]}]
set figures [corner_slacks $corners]
dict set figures hold_buffers $hold_buffers
dict set figures hold_area_um2 $hold_area
dict set figures hold_area_pct [expr {100.0 * $hold_area / $cell_area}]
dict set figures cell_area_um2 $cell_area
dict set figures utilization_pct [expr {100.0 * ($cell_area + [tap_area_um2 $block]) \
    / ([[$block getCoreArea] dx] / double($dbu) * [[$block getCoreArea] dy] / double($dbu))}]
dict set figures slvt_pct [dict get $counts slvt_pct]
write_summary $reports/final.txt $figures

write_clock_tree_figures $reports/clock_tree_final.txt [clock_tree_figures $corners]

set channel [open $reports/final.txt]
puts [read $channel]
close $channel
set channel [open $reports/clock_tree_final.txt]
puts [read $channel]
close $channel
