# ============================================================================
# 1_floorplan.tcl  Lane core from the synthesized netlist, rows, taps
# ============================================================================

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/vcp_lane/settings.tcl

read_kit_lefs
read_kit_liberty
read_verilog [need_env NETLIST]
link_design vcp_lane
read_sdc $flow_sdc

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
# The core holds the synthesized cells, the area that the scan swap adds and
# the taps at the target utilization, as a rectangle of the target aspect
# with its long edges north and south.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set site [[$db findMaster $tap_cell] getSite]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set scan_area [scan_growth_um2 $block]

set tap_master [$db findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set taps 0
for {set pass 0} {$pass < 2} {incr pass} {
    set core_area [expr {($cell_area + $scan_area + $taps * $tap_area) / $core_utilization}]
    set core_height [expr {sqrt($core_area / $core_aspect)}]
    set rows [expr {2 * int(round($core_height / $row_height / 2.0))}]
    set core_height [expr {$rows * $row_height}]
    set sites [expr {int(round($core_area / $core_height / $site_width))}]
    set core_width [expr {$sites * $site_width}]
    set taps [expr {$rows * 2 + $rows * int(ceil($core_width / $tap_distance_um)) / 2}]
}

puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, taps %d" $cell_area $scan_area $taps]
puts [format "floorplan: core %.3f x %.3f um, %d rows of %d sites, aspect %.3f" \
          $core_width $core_height $rows $sites [expr {$core_width / $core_height}]]

set die_width  [expr {$core_width + 2 * $core_margin_um}]
set die_height [expr {$core_height + 2 * $core_margin_um}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_um $core_margin_um \
                    [expr {$core_margin_um + $core_width}] [expr {$core_margin_um + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Taps and end caps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage 1_floorplan
