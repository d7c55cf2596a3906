# ============================================================================
# vcp_top_flat.sdc  Lane crossings when the top is timed flat
# ============================================================================

set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Crossings from clk_scN to clk_core
# ----------------------------------------------------------------------------
# With the lanes flat, the output queue, the configuration toggle and the
# counter handshake of lane N cross from clk_scN to the top's clk_core.
# They keep the lane's own exceptions: a bound on the delay, and no hold
# relation between the asynchronous clocks. The functional mode file bounds
# the crossings from clk_core to clk_scN.
for {set lane 0} {$lane < 8} {incr lane} {
    set_max_delay 800.0 -ignore_clock_latency -from [get_clocks clk_sc$lane] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_sc$lane] -to [get_clocks clk_core]
}
