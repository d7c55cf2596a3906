# ============================================================================
# 14_retap_eco.tcl  Late sinks taken off repeaters that lie beyond them
# ============================================================================
# The repairs build each long net as a chain of repeaters, and a sink near
# the start of a chain can be left on a repeater far beyond it. On pass 5
# the scoreboard's burst count took pb_bvalid from a repeater at x = 309 um
# while its own logic lies at x = 398 to 409 um, beside the repeaters at 381
# and 391 um, so the signal ran 90 um west and back, and the path missed
# setup at SS by 8.7 ps in the layout timer and 11.9 ps at sign-off. Further
# repair on the route took every round back.
#
# For every end under the margin at SS, each sink on its worst path that a
# buffer drives is moved to the buffer of the same chain nearest to it,
# when that one lies nearer by more than the least gain. A chain of
# non-inverting buffers carries one signal, so the logic stays as it is.
# The changed nets are routed as an ECO. The sink that pass 5 left far away
# hid four ends that sign-off read 0.5 to 2.4 ps short (trial 5k); two more
# rounds of the repair on the route then aim 8 ps above them. The shift-hold
# ECO follows on this layout, which goes out as DEF for its OpenSTA run.

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/route.tcl
source flow/vcp_top/settings.tcl
source tools/layout_hooks.tcl

# Setup slack under which an end's worst path is looked at (sign-off read
# 3.2 ps less than the layout timer on pass 5), the least gain in distance,
# the longest chain walked back, and the rounds and margin of the repair
# that follows.
set retap_margin_ps   12.0
set retap_min_gain_um 20.0
set retap_chain_depth 8
set retap_repair_rounds    2
set retap_setup_margin_ps  8

set ::clock_tree_built 1
open_top_stage 14_routed_repair $timing_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_layer-$max_routing_layer
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extract_options
set corners [string tolower $timing_corners]
puts "retap eco: before [corner_slacks $corners]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# The non-inverting buffer that drives an odb net, or ""
proc buffer_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $inst }
        return ""
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# The inverter that drives an odb net, or ""
proc inverter_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^INV} [[$inst getMaster] getName]]} { return $inst }
        return ""
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# The net of a buffer chain, from NET upwards, whose driver lies nearest
# to HERE: returns {net distance}.
proc nearest_in_chain {net here depth} {
    set best_net $net
    set best 1e30
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set best [distance $here [inst_xy [$iterm getInst]]] }
    }
    for {set step 0} {$step < $depth} {incr step} {
        set driver [buffer_driver $net]
        if {$driver eq ""} break
        set net [input_net $driver]
        if {$net eq "NULL"} break
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set gap [distance $here [inst_xy [$iterm getInst]]]
            if {$gap < $best} {
                set best $gap
                set best_net $net
            }
        }
    }
    list $best_net $best
}

set moves {}
set clones {}
set seen [dict create]
set ends [find_timing_paths -path_delay max -corner ss -slack_max $retap_margin_ps \
              -group_path_count 1000 -endpoint_path_count 1]
foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set pins [lreverse [[$end path] pins]]
    set data 0
    foreach pin $pins {
        set name [get_full_name $pin]
        if {!$data} {
            if {$name eq $start} { set data 1 }
            continue
        }
        if {[get_property $pin direction] ne "input" || [dict exists $seen $name]} continue
        dict set seen $name 1
        set slash [string last / $name]
        set sink_inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$sink_inst eq "NULL"} continue
        set iterm [$sink_inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set here [inst_xy $sink_inst]
        # A sink behind an inverter far away whose input passes near the
        # sink gets an inverter of its own beside it (section below).
        set top_net $net
        set driver [buffer_driver $net]
        for {set depth 0} {$driver ne "" && $depth < $retap_chain_depth} {incr depth} {
            set top_net [input_net $driver]
            if {$top_net eq "NULL"} break
            set driver [buffer_driver $top_net]
        }
        if {$top_net ne "NULL"} {
            set inverter [inverter_driver $top_net]
            if {$inverter ne ""} {
                set now [distance $here [inst_xy $inverter]]
                lassign [nearest_in_chain [input_net $inverter] $here $retap_chain_depth] source gap
                if {($now - $gap) / $dbu > $retap_min_gain_um} {
                    lappend clones [list $iterm $inverter $source $name [expr {($now - $gap) / $dbu}]]
                    continue
                }
            }
        }
        set driver [buffer_driver $net]
        if {$driver eq ""} continue
        set best_net $net
        set best [distance $here [inst_xy $driver]]
        set first $best
        set buffer $driver
        for {set depth 0} {$depth < $retap_chain_depth} {incr depth} {
            set up_net [input_net $buffer]
            if {$up_net eq "NULL"} break
            set up [buffer_driver $up_net]
            if {$up eq ""} break
            set gap [distance $here [inst_xy $up]]
            if {$gap < $best} {
                set best $gap
                # the sink joins the net that this buffer drives
                foreach out [$up getITerms] {
                    if {[$out isOutputSignal]} { set best_net [$out getNet] }
                }
            }
            set buffer $up
        }
        if {$best_net ne $net && ($first - $best) / $dbu > $retap_min_gain_um} {
            lappend moves [list $iterm $net $best_net $name [expr {($first - $best) / $dbu}]]
        }
    }
}

# A sink whose signal runs out to an inverter far away and back, as the
# scoreboard's burst count did on the layout of trial 8c (pb_bvalid from
# x = 409 um out to an inverter at 228 um and back, -42.4 ps at SS), gets
# an inverter of the same cell beside it, fed from the point of the
# inverter's input chain nearest to it. The new cells are legalized with
# every other cell locked, so nothing else moves.
# Sinks of one inverter that take it from the same point share one new
# inverter, beside the first of them.
set cloned {}
set made [dict create]
foreach clone $clones {
    lassign $clone iterm inverter source name gain
    set key "$inverter $source"
    if {![dict exists $made $key]} {
        set index [dict size $made]
        set cell [odb::dbInst_create $block [$inverter getMaster] retap_inverter_$index]
        set out [odb::dbNet_create $block retap_inverter_net_$index]
        lassign [[$iterm getInst] getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        foreach pin [$cell getITerms] {
            if {[$pin isInputSignal]} { $pin connect $source }
            if {[$pin isOutputSignal]} { $pin connect $out }
        }
        dict set made $key [list $cell $out]
    }
    lassign [dict get $made $key] cell out
    lappend cloned [list $cell $iterm $out $name $inverter $gain]
}
if {[llength $cloned]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match retap_inverter_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

global_route -start_incremental
foreach move $moves {
    lassign $move iterm from to name gain
    $iterm disconnect
    $iterm connect $to
    puts [format "retap eco: %s from %s to %s, %.1f um nearer" $name [$from getName] [$to getName] $gain]
}
foreach item $cloned {
    lassign $item cell iterm out name inverter gain
    $iterm disconnect
    $iterm connect $out
    puts [format "retap eco: %s from %s to its own inverter %s, %.1f um nearer" \
              $name [$inverter getName] [$cell getName] $gain]
}
global_route -end_incremental
puts "retap eco: [llength $moves] sinks moved, [llength $cloned] behind [dict size $made] inverters of their own"

set keepouts [cap_rail_vias $rail_via_cap_um $rail_via_keepout_um 0]
if {[llength $moves] || [llength $cloned]} {
    detailed_route -output_drc $stage_dir/reports/route_drc_retap_eco.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
    extract_parasitics -for_timing {*}$extract_options
    puts "retap eco: moved [corner_slacks $corners]"
}
repair_on_route $retap_repair_rounds $retap_setup_margin_ps $route_hold_margin_ps $extract_options \
    [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }
set violations [route_violations $stage_dir/reports/route_check_retap_eco.rpt]
set antennas [check_antennas -report_file $stage_dir/reports/antenna_retap_eco.txt]
set faults [wiring_fault_count]
puts "retap eco: $violations route violations, $antennas antenna violations, $faults wiring faults"
if {$violations > 0 || $antennas > 0 || $faults > 0} {
    save_stage 14_retap_eco_failed
    error "retap eco: the route is not clean"
}
save_stage 14_retap_eco
write_def $stage_dir/14_retap_eco.def

extract_parasitics -for_timing {*}$extract_options
set after [corner_slacks $corners]
puts "retap eco: after $after"
write_summary $stage_dir/reports/retap_eco.txt $after
