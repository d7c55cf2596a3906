# ============================================================================
# late_sc3.sdc  Deliberately bad input, lane 3's clk_sc entry made late
# ============================================================================
# Read after the functional constraints. Lane 3's clk_sc mux is 10 times
# slower on the late clock path, as a lane entry hung behind extra clock
# cells would be, so lane 3's registers lag link slice 3's and the flat
# check must fail on clk_sc3 across the levels.

set mux [get_cells -quiet u_lane3/u_clock_sc.u_gate]
if {[llength $mux] != 1} { error "late_sc3.sdc: no clk_sc mux in u_lane3" }
set_timing_derate -late -clock -cell_delay 10.0 $mux
