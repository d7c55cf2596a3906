# ============================================================================
# vcp_lane_base.sdc  Lane constraints shared by every mode
# ============================================================================
#
# The mode file sets vcp_lane_mode (func, shift or flow) and sources this
# file. Times are in ps and capacitances in fF.

set_cmd_units -time ps -capacitance fF

set func_clocks [expr {$vcp_lane_mode in {func flow}}]
set scan_clock  [expr {$vcp_lane_mode in {shift flow}}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$func_clocks} {
    create_clock -name clk_sc   -period 800.0 [get_ports clk_sc]
    create_clock -name clk_core -period 937.5 [get_ports clk_core]
    set_clock_uncertainty -setup 24.0   [get_clocks clk_sc]
    set_clock_uncertainty -setup 28.125 [get_clocks clk_core]
    set_clock_uncertainty -hold  8.0    [get_clocks {clk_sc clk_core}]
}

if {$scan_clock} {
    create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
    set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
    set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]
}

# The flow leaves scan_mode free, so both clock mux inputs reach every
# register. scan_clk never runs beside the functional clocks, because
# scan_mode selects one of them at each mux.
if {$vcp_lane_mode eq "flow"} {
    set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_sc clk_core}]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional operation holds both scan controls low, and the tester holds
# scan_clk.
if {$vcp_lane_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_clk]
}

# Scan shift: every clock mux selects scan_clk and every scan flop takes SI.
# The tester holds the functional clocks, which the muxes shut out anyway.
if {$vcp_lane_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports {clk_sc clk_core}]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# The lane's timing views leave the driver out, since the model would count
# it into every arc; the top gives its own drivers.
if {![info exists vcp_lane_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_sc: shader link (outer edge)
# ----------------------------------------------------------------------------
# The top passes the link from its vtxN_ pins through one BUFx2 each way and
# no register. The top's budgets of 400 ps in and 360 ps out therefore
# reach the lane with that buffer added (25 ps at SS with 5% late derate).
#   input   400 + 25 = 425 ps
#   output  360 + 25 = 385 ps
set link_inputs  [get_ports {vtx_valid vtx_data[*]}]
set link_outputs [get_ports vtx_ready]

if {$func_clocks} {
    set outside [at_mean_arrival clk_sc]
    set_input_delay  {*}$outside -max 425.0 $link_inputs
    set_input_delay  {*}$outside -min 0.0   $link_inputs
    set_output_delay {*}$outside -max 385.0 $link_outputs
    set_output_delay {*}$outside -min 0.0   $link_outputs
}

# ----------------------------------------------------------------------------
# clk_core: record, configuration and counter ports (inner edge)
# ----------------------------------------------------------------------------
# Each of these ports meets a register of the top placed at the lane's
# inner edge, so the top keeps only that register, one repeater with its
# wire across the channel, and the specification's 100 ps of clk_core skew
# between the two levels. SDFHx1 at SS gives 70 ps clock to QN and 40 ps
# setup, and BUFx2 with up to 10 um of wire gives 25 ps.
#   input   70 + 25 + 100 = 195 ps
#   output  40 + 25 + 100 = 165 ps
set core_inputs  [get_ports {tri_ready cfg_load cfg_data[*] cnt_sel[*]}]
set core_outputs [get_ports {tri_valid tri_data[*] tri_reset cfg_ready cnt_value[*]}]

if {$func_clocks} {
    set outside [at_mean_arrival clk_core]
    set_input_delay  {*}$outside -max 195.0 $core_inputs
    set_input_delay  {*}$outside -min 0.0   $core_inputs
    set_output_delay {*}$outside -max 165.0 $core_outputs
    set_output_delay {*}$outside -min 0.0   $core_outputs
}

# ----------------------------------------------------------------------------
# clk_core: scan ports in functional mode
# ----------------------------------------------------------------------------
# The top's lockup latch ahead of scan_in and the top pin behind scan_out
# follow clk_core while the chain carries no data, so these ports keep the
# inner edge budgets and the paths stay bounded.
if {$vcp_lane_mode eq "func"} {
    set outside [at_mean_arrival clk_core]
    set_input_delay  {*}$outside -max 195.0 [get_ports scan_in]
    set_input_delay  {*}$outside -min 0.0   [get_ports scan_in]
    set_output_delay {*}$outside -max 165.0 [get_ports scan_out]
    set_output_delay {*}$outside -min 0.0   [get_ports scan_out]
}

# ----------------------------------------------------------------------------
# scan_clk: scan ports, and every data port in shift
# ----------------------------------------------------------------------------
# scan_in comes from the top's lockup latch, which opens on the falling edge
# of scan_clk, so it is timed from that edge. scan_en is driven by the
# tester on the falling edge as well. scan_out leaves the lane from its own
# lockup latch and goes straight to a top pin, which the tester strobes
# with 3 ns to spare.
if {$scan_clock} {
    set outside [at_mean_arrival scan_clk]
    set_input_delay  {*}$outside -clock_fall -max 300.0 [get_ports scan_in]
    set_input_delay  {*}$outside -clock_fall -min 0.0   [get_ports scan_in]
    set_output_delay {*}$outside -max 3000.0 [get_ports scan_out]
    set_output_delay {*}$outside -min 0.0    [get_ports scan_out]
}

if {$vcp_lane_mode eq "flow"} {
    set_input_delay {*}$outside -clock_fall -max 1000.0 [get_ports scan_en]
    set_input_delay {*}$outside -clock_fall -min 0.0    [get_ports scan_en]
}

# In shift the data ports toggle with scan_clk at the top's registers. The
# flow adds these delays to the functional ones, so that hold is repaired
# on the data ports for both modes.
if {$scan_clock} {
    set add [expr {$vcp_lane_mode eq "flow" ? "-add_delay" : ""}]
    set data_inputs  [concat $link_inputs $core_inputs]
    set data_outputs [concat $link_outputs $core_outputs]
    set_input_delay  {*}$outside {*}$add -max 2000.0 $data_inputs
    set_input_delay  {*}$outside {*}$add -min 0.0    $data_inputs
    set_output_delay {*}$outside {*}$add -max 2000.0 $data_outputs
    set_output_delay {*}$outside {*}$add -min 0.0    $data_outputs
}

# ----------------------------------------------------------------------------
# Crossings between clk_sc and clk_core
# ----------------------------------------------------------------------------
# The output queue (Gray pointers and held rows), the configuration toggle
# with its held word and the counter handshake cross between the two
# asynchronous clocks. Their data is held stable until a synchronized
# qualifier reaches the other side, so only a bound on the wire and logic
# delay is needed, and hold between unrelated edges has no meaning.
if {$func_clocks} {
    set_max_delay 800.0 -ignore_clock_latency -from [get_clocks clk_sc] -to [get_clocks clk_core]
    set_max_delay 800.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sc]
    set_false_path -hold -from [get_clocks clk_sc] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sc]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_sc_n and rst_core_n are asynchronous and reach only the reset
# synchronizers, which release on their own clock. They keep a bound on the
# delay to those flops, and hold against a clock edge has no meaning.
set reset_inputs [get_ports {rst_sc_n rst_core_n}]
set_max_delay 800.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
