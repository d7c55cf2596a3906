# ============================================================================
# 12_global_route.tcl  Global routing on M2 to M7
# ============================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/vcp_top/settings.tcl

set ::clock_tree_built 1
open_top_stage 11_shift_hold $timing_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Rails beside the SRAMs
# ----------------------------------------------------------------------------
# The M5 straps stop short of a rail that lies within a row of an SRAM's
# edge, so that rail had no via along the macro, and the row of cells on it
# drew its supply along up to 69 um of M2 (2.19% of VSS drop under the
# vertex blocks, pass 5r). Each via stack of its net on the rail two rows
# further from the macro gets an M3 jumper to it, with a via to the rail.
# The jumper is as wide as the via's landing pad, which it takes in, since
# M3 allows only rectangles (96 markers with a narrower one, trial 6g).
# They are added here, once the cells are placed: the global placer reads
# the grid's shapes, and with the jumpers in the grid stage the whole
# placement came out otherwise (trial 6f).
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set row    [expr {round($row_height * $dbu)}]
set halo   [expr {round($macro_halo * $dbu)}]
set jumpers 0
foreach net {VDD VSS} {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set stacks {}
    set rails {}
    set pads [dict create]
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
                    lappend stacks [list {*}[$box getViaXY] $via]
                }
            } elseif {[[$box getTechLayer] getName] eq "M3" && [$box getWireShapeType] eq "DRCFILL"} {
                dict set pads "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]" \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set rails [lsort -integer -unique $rails]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $memories} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        foreach rail $rails {
            if {$rail > [$box yMin] - $row && $rail < [$box yMin]} {
                set from [expr {$rail - 2 * $row}]
            } elseif {$rail > [$box yMax] && $rail < [$box yMax] + $row} {
                set from [expr {$rail + 2 * $row}]
            } else {
                continue
            }
            set fed 0
            set sources {}
            foreach stack $stacks {
                lassign $stack x y via
                if {$x < $x0 || $x > $x1} continue
                if {$y == $rail} { set fed 1 }
                if {$y == $from} { lappend sources $stack }
            }
            if {$fed} continue
            foreach stack $sources {
                lassign $stack x y via
                if {![dict exists $pads "$x $y"]} continue
                lassign [dict get $pads "$x $y"] pad_x0 pad_y0 pad_x1 pad_y1
                set shift [expr {$rail - $y}]
                odb::dbSBox_create $swire $via $x $rail STRIPE
                odb::dbSBox_create $swire [$tech findLayer M3] $pad_x0 [expr {min($pad_y0, $pad_y0 + $shift)}] \
                    $pad_x1 [expr {max($pad_y1, $pad_y1 + $shift)}] STRIPE
                incr jumpers
            }
        }
    }
}
puts "global route: $jumpers M3 supply jumpers to the rails beside the SRAMs"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The route must end without overflow, so congestion is not allowed.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# Over an SRAM only M6 runs east and west, and there the global route let
# the demand reach 121 to 127% of what the detailed route can fill, which
# left M6 shorts across the macros (passes 11 to 13). M6 is derated over
# each SRAM, so that the surplus goes through the edge rows or over the
# lanes.
set sram_m6_adjustment 0.20
set sram_boxes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "vcp_lane"} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \
        -layer M6 -adjustment $sram_m6_adjustment
    incr sram_boxes
}
puts "global route: M6 derated by $sram_m6_adjustment over $sram_boxes SRAMs"
global_route -congestion_report_file $stage_dir/reports/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
puts "global route: before repair [corner_slacks [string tolower $timing_corners]]"

# Only hold is repaired here. Setup repair and repair_design on the routes
# added 34,000 buffers and resized 50,000 cells, after which the band could
# no longer be routed, so setup stands as repaired on the placement.
global_route -start_incremental
set hold_list $stage_dir/reports/hold_buffers_route.txt
file delete $hold_list
repair_hold_listed $route_hold_margin_ps $hold_list
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_repair.rpt

check_placement -verbose
save_stage 12_global_route

estimate_parasitics -global_routing
write_summary $stage_dir/reports/global_route.txt [corner_slacks [string tolower $timing_corners]]
