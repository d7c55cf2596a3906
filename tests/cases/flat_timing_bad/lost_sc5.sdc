# ============================================================================
# lost_sc5.sdc  Deliberately bad input, lane 5's clk_sc entry cut
# ============================================================================
# Read after the functional constraints. The arc from the functional clock
# input of lane 5's clk_sc mux is disabled, so no register of lane 5 takes
# clk_sc5 and the flat check must fail for lane registers it cannot find.

set mux [get_cells -quiet u_lane5/u_clock_sc.u_gate]
if {[llength $mux] != 1} { error "lost_sc5.sdc: no clk_sc mux in u_lane5" }
set_disable_timing -from A1 -to Y $mux
