# ============================================================================
# 13_antenna.tcl  Antenna check and repair on the global routes
# ============================================================================

source flow/common/setup.tcl
source flow/vcp_top/settings.tcl

set ::clock_tree_built 1
open_top_stage 12_global_route

# The kit's technology LEF has no antenna rules, so the check is expected
# to find nothing. A finding is repaired with bridges, since the kit has no
# diode cell.
set violations [check_antennas -report_file $stage_dir/reports/antenna_global.txt]
puts "antenna: $violations violations on the global routes"
if {$violations > 0} {
    repair_antennas "" -jumper_only
    set violations [check_antennas -report_file $stage_dir/reports/antenna_repaired.txt]
    puts "antenna: $violations violations after repair"
}

save_stage 13_antenna
