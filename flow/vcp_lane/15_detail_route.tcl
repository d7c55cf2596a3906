# ============================================================================
# 15_detail_route.tcl  Detailed routing, which must end clean
# ============================================================================

source flow/common/setup.tcl
source flow/vcp_lane/settings.tcl
source tools/layout_hooks.tcl

set ::clock_tree_built 1
open_stage 14_antenna
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Rail vias
# ----------------------------------------------------------------------------
# pdngen's V1 arrays, which join the M1 rails to the straps, end 2 nm inside
# their M2, and the kit's deck then asks 30 nm corner to corner from the
# end cuts to any other V1 (V1.S.3), those inside the scan flops included.
# The technology LEF tells the router neither. An M2 patch on each array
# gives its end cuts the deck's 5 nm end cap, and V1 keep-outs around the
# arrays hold signal vias off; the keep-outs go again once the route is
# checked.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set cut_layer [$tech findLayer V1]
set cap_layer [$tech findLayer M2]
set cap [expr {round($rail_via_cap_um * $dbu)}]
set margin [expr {round($rail_via_keepout_um * $dbu)}]
set keepouts {}
set patches 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        set rail_vias {}
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
            lappend rail_vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach rail_via $rail_vias {
            lassign $rail_via x_min y_min x_max y_max
            odb::dbSBox_create $wire $cap_layer [expr {$x_min - $cap}] $y_min [expr {$x_max + $cap}] $y_max STRIPE
            incr patches
            lappend keepouts [odb::dbObstruction_create $block $cut_layer \
                [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
                [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
        }
    }
}
puts "detailed route: $patches M2 end caps and [llength $keepouts] V1 keep-outs at rail vias"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
detailed_route -output_drc $stage_dir/reports/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

# The checker's own report gives the count, one marker a "violation type".
set check_report $stage_dir/reports/route_check.rpt
file delete $check_report
detailed_route -check_only -output_drc $check_report
if {![file exists $check_report]} { error "detailed route: the checker wrote no report" }
set channel [open $check_report]
set violations [regexp -all -line {violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $stage_dir/reports/antenna_routed.txt]
set faults [wiring_fault_count]
puts "detailed route: $violations violations, $antennas antenna violations, $faults wiring faults"

# A route with violations is kept apart for study, and the stage fails.
if {$violations > 0 || $antennas > 0 || $faults > 0} {
    save_stage 15_detail_route_failed
    error "detailed route: not clean"
}
save_stage 15_detail_route
