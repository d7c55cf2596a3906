# ============================================================================
# 16_final.tcl  Final database, DEF, netlist, parasitics and reports
# ============================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/vcp_top/settings.tcl

set ::clock_tree_built 1
open_top_stage 15_fill $timing_corners

# Database and DEF go out before extraction, which drops the router's
# patches from the session.
save_stage 16_final
write_def $stage_dir/final.def
write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER* DECAP*}] $stage_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extraction refuses a route with shorts. The DEF, netlist and GDS of such
# a route still go to sign-off, and the reports then rest on placement
# estimates, which the summary says.
file delete $stage_dir/final.spef
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "final: extraction refused the route ($message); no final.spef"
    set parasitics placement_estimate
    estimate_parasitics -placement
} else {
    set parasitics extracted
    write_spef $stage_dir/final.spef
    read_spef $stage_dir/final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set reports $stage_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners [string tolower $timing_corners]

foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 3 -digits 1 > $reports/final_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1 > $reports/final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

lassign [listed_hold_buffers [list $reports/hold_buffers.txt $reports/hold_buffers_shift.txt \
                                    $reports/hold_buffers_route.txt $reports/hold_buffers_shift_eco.txt]] \
    hold_buffers hold_area

# Cell area leaves out the lanes, the SRAMs, fill and decap; utilization
# counts cells and taps over the core that the macros leave free.
set counts [cell_counts $block]
set macro_area [macro_area_um2 $block]
set cell_area [expr {[dict get $counts area_um2] - $macro_area - [fill_area_um2 $block]}]
set core [$block getCoreArea]
set free_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu) - $macro_area}]

set figures [corner_slacks $corners]
dict set figures parasitics $parasitics
dict set figures hold_buffers $hold_buffers
dict set figures hold_area_um2 $hold_area
dict set figures hold_area_pct [expr {100.0 * $hold_area / $cell_area}]
dict set figures cell_area_um2 $cell_area
dict set figures utilization_pct [expr {100.0 * ($cell_area + [tap_area_um2 $block]) / $free_area}]
dict set figures slvt_pct [dict get $counts slvt_pct]
write_summary $reports/final.txt $figures

# The lanes' clk_core and clk_sc pins are no registers of the top: their
# arrival is listed here, and the lane's own latency adds to it.
set channel [open $reports/lane_clock_pins.txt w]
puts $channel [format "%-10s %-10s %-6s %10s" lane pin corner arrival_ps]
foreach corner $corners {
    foreach pin [get_pins {u_lane*/clk_core u_lane*/clk_sc}] {
        set arrival [get_property $pin arrival_max_rise]
        puts $channel [format "%-10s %-10s %-6s %10.1f" {*}[split [get_full_name $pin] /] $corner $arrival]
    }
}
close $channel

write_clock_tree_figures $reports/clock_tree_final.txt [clock_tree_figures $corners]

foreach file {final.txt clock_tree_final.txt} {
    set channel [open $reports/$file]
    puts [read $channel]
    close $channel
}
