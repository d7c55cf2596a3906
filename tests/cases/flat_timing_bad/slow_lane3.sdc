# ============================================================================
# slow_lane3.sdc  Deliberately bad input, lane 3's clock cells 50% slower
# ============================================================================
# Read after the functional constraints. Every cell of u_lane3 is 50%
# slower on the late clock path, as a lane copy with a weak clock tree would
# be, so clk_core's skew across the levels must fail the flat check.

set_timing_derate -late -clock -cell_delay 1.5 [get_cells u_lane3/*]
