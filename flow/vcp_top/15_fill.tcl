# ============================================================================
# 15_fill.tcl  Decap and filler cells in every free site
# ============================================================================

source flow/common/setup.tcl
source flow/vcp_top/settings.tcl

set ::clock_tree_built 1
# The route to fill, 14_shift_eco unless a failed route is taken on
set route_source [expr {[info exists ::env(ROUTE_SOURCE)] ? $::env(ROUTE_SOURCE) : "14_shift_eco"}]
open_top_stage $route_source

# The M3 and M4 landing pads that the grid stage left at the die edge in the
# link pin columns over the lanes, cut off from the straps there, go before
# the fill.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]
set pin_keepout [expr {round($strip_pin_keepout * $dbu)}]
set pin_spans [link_pin_spans $block]
set lane_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vcp_lane"} { lappend lane_boxes [$inst getBBox] }
}
set pads {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M3 M4}} continue
            if {[$box yMin] >= $pin_keepout && [$box yMax] <= $die_top - $pin_keepout} continue
            if {![in_pin_column $box $pin_spans]} continue
            foreach lane $lane_boxes {
                if {[$box xMin] >= [$lane xMin] && [$box xMax] <= [$lane xMax]} {
                    lappend pads $box
                    break
                }
            }
        }
    }
}
foreach box $pads { odb::dbSBox_destroy $box }
puts "fill: [llength $pads] landing pads taken out at the die edge"

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 15_fill
