# ============================================================================
# 3_power.tcl  Lane power grid: M1 rails, M4 and M5 straps
# ============================================================================

source flow/common/setup.tcl
source flow/vcp_lane/settings.tcl

open_stage 2_pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps are the lane's supply pins, which the top joins from M6.
define_pdn_grid -name lane -voltage_domains CORE -pins M5

add_pdn_stripe -grid lane -layer M1 -width $rail_width_um -pitch $rail_pitch_um -offset 0 -followpins

# M4 straps run between two rails, clear of the via stacks that join the
# rails to the M5 straps.
set row_height 0.27
set m4_first_gap [expr {int($m4_strap_pitch_um / 2 / $row_height)}]
add_pdn_stripe -grid lane -layer M4 -width $m4_strap_width_um \
    -spacing [expr {$row_height - $m4_strap_width_um}] -pitch $m4_strap_pitch_um \
    -offset [expr {($m4_first_gap + 0.5) * $row_height - $m4_strap_width_um / 2}]

add_pdn_stripe -grid lane -layer M5 -width $m5_strap_width_um -spacing 0.072 \
    -pitch $m5_strap_pitch_um -offset [expr {$m5_strap_pitch_um / 2}] -extend_to_boundary

add_pdn_connect -grid lane -layers {M1 M5}
add_pdn_connect -grid lane -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_power
