# ============================================================================
# 2_pins.tcl  Die pins by interface and side
# ============================================================================

source flow/common/setup.tcl
source flow/vcp_top/settings.tcl

open_top_stage 1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc ports {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    if {![llength $found]} { error "pins: no port matches $pattern" }
    lsort -dictionary $found
}

# ----------------------------------------------------------------------------
# Shader links, north and south
# ----------------------------------------------------------------------------
# Each link port goes on the die edge straight above (lanes 0 to 3) or
# below (lanes 4 to 7) the lane pin of the same name, on M5 like the lane
# pins, so that the link slice between them in the edge strip keeps each
# bit in its own column.
set link_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(vtx|clk_sc|rst_sc)([0-7])(.*)$} $name -> kind lane rest]} continue
    set lane_pin [[$block findInst u_lane$lane] findITerm $kind$rest]
    if {$lane_pin eq "NULL"} { error "pins: u_lane$lane has no pin $kind$rest for $name" }
    set box [$lane_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$lane < 4 ? $die_height : 0.0}]
    place_pin -pin_name $name -layer $link_pin_layer -location [list $x $y] -pin_size {0.024 0.4}
    incr link_count
}
puts "pins: $link_count link pins placed over their lanes"

# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------
# The wide data buses are split over the edge outside the band, half to
# the south and half to the north, and the narrow channels take the band's
# own height, where their logic sits.
proc lane_box {name} {
    set box [[$::block findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
}
set band_south [lindex [lane_box u_lane4] 3]
set band_north [lindex [lane_box u_lane0] 1]
set strip      [expr {$die_height - [lindex [lane_box u_lane0] 3]}]
set south_span  [format "%.3f-%.3f" $strip [expr {$band_south - 0.5}]]
set north_span  [format "%.3f-%.3f" [expr {$band_north + 0.5}] [expr {$die_height - $strip}]]
set band_span   [format "%.3f-%.3f" $band_south $band_north]

proc bits {port from to} {
    set found {}
    for {set bit $from} {$bit <= $to} {incr bit} { lappend found "$port\[$bit\]" }
    return $found
}

# Attribute return and varying fetch, west
set_io_pin_constraint -region left:$south_span -group -order -pin_names [bits attr_data 0 127]
set_io_pin_constraint -region left:$north_span -group -order -pin_names [bits attr_data 128 255]
set_io_pin_constraint -region left:$band_span  -group -order -pin_names \
    [concat [ports attr_valid] [ports attr_ready] [ports attr_tag*] [ports attr_beat*] [ports vfetch_*]]

# AXI4 write data, east
set_io_pin_constraint -region right:$south_span -group -order -pin_names [bits pb_wdata 0 127]
set_io_pin_constraint -region right:$north_span -group -order -pin_names [bits pb_wdata 128 255]

# Clocks, resets, scan, AXI4 control, descriptor and AXI4-Lite, east
set_io_pin_constraint -region right:$band_span -group -order -pin_names [concat \
    [ports pb_aw*] [ports pb_wvalid] [ports pb_wready] [ports pb_wlast] [ports pb_b*] \
    [ports tdesc_*] \
    [ports scan_in*] [ports scan_en] [ports scan_mode] [ports scan_clk] \
    [ports clk_core] [ports rst_core_n] [ports rst_cfg_n] [ports scan_out*] \
    [ports lite_*]]

# Nothing else may land on the north and south edges.
place_pins -hor_layers $edge_pin_layers -ver_layers $link_pin_layer -exclude top:* -exclude bottom:* -min_distance 2 -min_distance_in_tracks

save_stage 2_pins
