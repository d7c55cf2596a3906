# ============================================================================
# 9_reports.tcl  Placed lane timing at SS, area and cell counts
# ============================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl

# Timing under the functional mode's own constraints.
set flow_sdc constraints/vcp_lane_func.sdc
open_stage 8_detail_place
estimate_parasitics -placement

set reports $stage_dir/reports
file mkdir $reports
set block [ord::get_db_block]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_ss_func.txt
report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $reports/setup_ss_func_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_ss_func.txt
report_design_area > $reports/area.txt
check_setup -verbose > $reports/check_setup.txt

# An endpoint that no constraint reaches fails the run.
set channel [open $reports/check_setup.txt]
set setup_text [read $channel]
close $channel
if {[regexp {unconstrained endpoints} $setup_text]} {
    error "reports: unconstrained endpoints under [file tail $flow_sdc], see $reports/check_setup.txt"
}

set figures [dict create \
    wns_clk_sc_ps   [clock_wns clk_sc] \
    wns_clk_core_ps [clock_wns clk_core] \
    utilization_pct [core_utilization_pct $block] \
    core_width_um   [expr {double([[$block getCoreArea] dx]) / [$block getDbUnitsPerMicron]}] \
    core_height_um  [expr {double([[$block getCoreArea] dy]) / [$block getDbUnitsPerMicron]}]]
set figures [dict merge $figures [cell_counts $block]]
write_summary $reports/summary.txt $figures
set channel [open $reports/summary.txt]
puts [read $channel]
close $channel
