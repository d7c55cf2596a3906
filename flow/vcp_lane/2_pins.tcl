# ============================================================================
# 2_pins.tcl  Lane pins on the outer and inner long edges
# ============================================================================

source flow/common/setup.tcl
source flow/vcp_lane/settings.tcl

open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Ports by name and bit
# ----------------------------------------------------------------------------
# bits(name) holds the ports of one name, lowest bit first.
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit]} {
        lappend bits($base) [list $bit $port]
    } else {
        lappend bits($port) [list 0 $port]
    }
}
foreach base [array names bits] {
    set bits($base) [lmap item [lsort -integer -index 0 $bits($base)] { lindex $item 1 }]
}

proc take {names} {
    global bits placed
    set ports {}
    foreach name $names {
        if {![info exists bits($name)]} { error "pins: no port $name" }
        lappend ports {*}$bits($name)
        set placed($name) 1
    }
    return $ports
}

# ----------------------------------------------------------------------------
# Edge order, west to east
# ----------------------------------------------------------------------------
# The shader link runs across the outer edge with its clock and reset in
# the middle. The inner edge takes configuration and counters in the west,
# the clock, reset and scan pins, then the record port in the east, next to
# the output queue.
set link_data [take vtx_data]
set half [expr {[llength $link_data] / 2}]
set north [concat [lrange $link_data 0 [expr {$half - 1}]] \
               [take {vtx_valid vtx_ready clk_sc rst_sc_n}] \
               [lrange $link_data $half end]]

set south [concat [take {cfg_load cfg_ready cfg_data cnt_sel cnt_value}] \
               [take {clk_core rst_core_n scan_clk scan_mode scan_en scan_in scan_out}] \
               [take {tri_valid tri_ready tri_reset tri_data}]]

foreach name $outer_edge_ports {
    if {[lsearch -exact $north [lindex $bits($name) 0]] < 0} { error "pins: $name is not on the outer edge" }
}
foreach base [array names bits] {
    if {![info exists placed($base)]} { error "pins: port $base has no edge" }
}

# ----------------------------------------------------------------------------
# Placement on pin layer tracks
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set die  [$block getDieArea]
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set track_origin [expr {double([lindex [$track_grid getGridX] 0]) / $dbu}]
set track_pitch  [expr {double([lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]) / $dbu}]

proc spread {ports y} {
    global core dbu track_origin track_pitch pin_layer
    set left  [expr {double([$core xMin]) / $dbu}]
    set right [expr {double([$core xMax]) / $dbu}]
    set step [expr {($right - $left) / ([llength $ports] + 1)}]
    set index 1
    foreach port $ports {
        set x [expr {$left + $index * $step}]
        set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
        incr index
    }
}

set pin_half_length 0.096
spread $north [expr {double([$die yMax]) / $dbu - $pin_half_length}]
spread $south [expr {double([$die yMin]) / $dbu + $pin_half_length}]

save_stage 2_pins
