# ============================================================================
# 14_detail_route.tcl  Detailed routing, which must end clean
# ============================================================================

source flow/common/setup.tcl
source flow/common/route.tcl
source flow/vcp_top/settings.tcl
source tools/layout_hooks.tcl

set ::clock_tree_built 1
open_top_stage 13_antenna
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_layer-$max_routing_layer

set keepouts [cap_rail_vias $rail_via_cap_um $rail_via_keepout_um]
puts "detailed route: [llength $keepouts] M2 end caps and V1 keep-outs at rail vias"

detailed_route -output_drc $stage_dir/reports/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

set violations [route_violations $stage_dir/reports/route_check.rpt]

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# The route of the band ends with tens to hundreds of violations that move
# from run to run (13 to 389 in five layouts of one floorplan). Each round
# takes the wires of the nets that the check names, routes them again from
# their global routes, and checks again. Supply wires are never touched.
# A round moves wires beside those nets too, and on the layout of trial 8a
# the count went from 121 to 183, 314, 685, 1,497, 152 and 1,027 in six
# rounds. So a round is kept only if it lowers the count; otherwise it is
# taken back, wires and all, and the next round routes the same nets with a
# new draw of the router's random choices.
set block [ord::get_db_block]
file copy -force $stage_dir/reports/route_check.rpt $stage_dir/reports/route_check_best.rpt
set draw 0
for {set round 1} {$round <= $route_repair_rounds && $violations > 0} {incr round} {
    set channel [open $stage_dir/reports/route_check_best.rpt]
    set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $channel]]]
    close $channel
    layout_try_begin
    global_route -start_incremental
    set rerouted 0
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
    global_route -end_incremental
    set keepouts [cap_rail_vias $rail_via_cap_um $rail_via_keepout_um 0]
    detailed_route -output_drc $stage_dir/reports/route_drc_$round.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1 \
        {*}[route_draw_options $draw]
    foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }
    set count [route_violations $stage_dir/reports/route_check.rpt]
    if {$count < $violations} {
        layout_try_end 1
        file copy -force $stage_dir/reports/route_check.rpt $stage_dir/reports/route_check_best.rpt
        puts "detailed route: repair round $round (draw $draw) rerouted $rerouted nets, $count violations left, kept"
        set violations $count
    } else {
        layout_try_end 0
        puts "detailed route: repair round $round (draw $draw) rerouted $rerouted nets, $count violations left, taken back to $violations"
        incr draw
    }
}
file copy -force $stage_dir/reports/route_check_best.rpt $stage_dir/reports/route_check.rpt
set antennas [check_antennas -report_file $stage_dir/reports/antenna_routed.txt]
puts "detailed route: $violations violations, $antennas antenna violations"

# A route with more violations is kept apart for study, and the stage
# fails. A few markers left after the repair rounds go on to the routed
# repair, whose incremental route takes their nets again and which stops
# the flow unless the route ends clean. The first route of the repaired
# RTL left 31, which every repair round here made worse, and the routed
# repair cleared them.
set handoff_violations 50
if {$violations > $handoff_violations || $antennas > 0} {
    save_stage 14_detail_route_failed
    error "detailed route: not clean"
}
if {$violations > 0} {
    puts "detailed route: $violations violations handed to the routed repair"
}
save_stage 14_detail_route
