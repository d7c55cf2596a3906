# ============================================================================
# 11_cts.tcl  Clock trees for clk_sc, clk_core and scan_clk
# ============================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/vcp_lane/settings.tcl
source flow/common/clock_balance.tcl

open_stage 8_detail_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Threshold of the clock cells
# ----------------------------------------------------------------------------
set swapped [clock_cells_to_vt $clock_vt $clock_root_cells $clock_gate_masters]
puts "cts: $swapped root muxes and clock gates to $clock_vt"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Each tree starts at its clock mux, so scan_clk shares the trunks of
# clk_sc and clk_core. Gated branches behind the ICGs are balanced against
# the free ones within the skew bound.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew_ps -apply_ndr root_only
report_cts -out_file $stage_dir/reports/cts.txt

# ----------------------------------------------------------------------------
# Latency balancing
# ----------------------------------------------------------------------------
# Each functional tree is balanced on its own registers at SS without
# derates, with scan_mode held at 0 so that each register sees its own
# clock. scan_clk shares both trees below the muxes.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay
    set_timing_derate -$side 1.0 -net_delay
}
estimate_parasitics -placement
set block [ord::get_db_block]
set channel [open $stage_dir/reports/clock_balance.txt w]
puts $channel "at SS without derates, placement estimates"
foreach clock {clk_core clk_sc} {
    set sinks [clock_balance_sinks $clock {} {}]
    set balance [clock_balance::run [list [[$block findBTerm $clock] getNet]] $sinks \
                     $clock_balance_buffers clock_balance_$clock $clock_balance_rounds \
                     $clock_balance_step_ps $clock_balance_tolerance_ps]
    foreach line [dict get $balance report] { puts $channel "$clock $line" }
}
close $channel
unset_case_analysis [get_ports scan_mode]

# Port budgets count from the mean register arrival once the tree stands.
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose

save_stage 11_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_clock_tree_figures $stage_dir/reports/clock_tree_11_cts.txt [clock_tree_figures default]
