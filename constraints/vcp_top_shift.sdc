# ============================================================================
# vcp_top_shift.sdc  Scan shift constraints of the top
# ============================================================================

set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every clock mux passes scan_clk
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flip-flop takes its SI input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the functional clocks are held low, which also stops the
# lanes' own clock pins
set_case_analysis 0 [get_ports {clk_core clk_sc*}]

source constraints/vcp_top_common.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival scan_clk]

# Scan chains, east
set_input_delay  {*}$outside -max 2500.0 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0    [get_ports scan_in*]
set_output_delay {*}$outside -max 2500.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0    [get_ports scan_out*]

# The functional ports are held by the tester during shift. They take the
# same budget so that no register path is left unconstrained.
set held_inputs  [get_ports {vtx* attr_* vfetch_* pb_* tdesc_* lite_*} -filter "direction == input"]
set held_outputs [get_ports {vtx* attr_* vfetch_* pb_* tdesc_* lite_*} -filter "direction == output"]
set_input_delay  {*}$outside -max 2500.0 $held_inputs
set_input_delay  {*}$outside -min 0.0    $held_inputs
set_output_delay {*}$outside -max 2500.0 $held_outputs
set_output_delay {*}$outside -min 0.0    $held_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set resets [get_ports {rst_core_n rst_cfg_n rst_sc*_n}]
# The resets are asynchronous and synchronized where they are used: only
# their delay is bounded.
set_max_delay 800.0 -ignore_clock_latency -from $resets
# Asynchronous inputs have no hold relation to any clock
set_false_path -hold -from $resets
