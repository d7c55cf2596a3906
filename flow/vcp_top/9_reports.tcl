# ============================================================================
# 9_reports.tcl  Placed timing at SS in the functional mode
# ============================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/vcp_top/settings.tcl

# The functional constraints as written, scan controls held by case analysis
read_kit_liberty
read_top_liberty
read_db $stage_dir/8_detail_place.odb
read_sdc $flow_sdc
set_kit_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

set report_dir $stage_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set figures [dict create]
foreach clock {clk_core clk_cfg clk_sc0 clk_sc1 clk_sc2 clk_sc3 clk_sc4 clk_sc5 clk_sc6 clk_sc7} {
    dict set figures wns_${clock}_ps [clock_wns $clock]
}
dict set figures tns_ps [total_negative_slack -max]

set die [$block getDieArea]
dict set figures die_width_um  [expr {double([$die dx]) / $dbu}]
dict set figures die_height_um [expr {double([$die dy]) / $dbu}]
dict set figures aspect        [expr {double([$die dx]) / [$die dy]}]

# Utilization of the area that the lanes and SRAMs leave free
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set counts [cell_counts $block]
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
dict set counts area_um2 [expr {[dict get $counts area_um2] - $macro_area}]
dict set figures free_utilization_pct [expr {100.0 * [dict get $counts area_um2] / $free_area}]
set figures [dict merge $figures $counts]

# ----------------------------------------------------------------------------
# Routing demand
# ----------------------------------------------------------------------------
# A global route of the placed cells, kept out of the database, counts the
# gcell edges that ask for more tracks than they have.
# The router writes its report only where edges overflow, and without
# -allow_congestion it stops there, so a route that ends is free of them.
file delete $report_dir/congestion.rpt
if {[catch {global_route -congestion_report_file $report_dir/congestion.rpt} message]} {
    if {![file exists $report_dir/congestion.rpt]} {
        error "reports: global route failed without a congestion report: $message"
    }
    set channel [open $report_dir/congestion.rpt]
    set overflow [regexp -all -line {^violation type:} [read $channel]]
    close $channel
} else {
    set overflow 0
}
dict set figures route_overflow_edges $overflow

write_summary $report_dir/summary.txt $figures

# ----------------------------------------------------------------------------
# Paths and limits
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
