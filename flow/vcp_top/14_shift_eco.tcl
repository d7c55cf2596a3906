# ============================================================================
# 14_shift_eco.tcl  Shift-mode hold on the routed top, end by end
# ============================================================================
# The shift-hold stage before the route leaves out the scan flip-flops' D
# pins, the clock gates' enables, the SRAM inputs and the lanes' inputs
# (11_shift_hold.tcl), which sign-off checks in shift mode as well. On the
# held inputs the layout timer reads less slack than sign-off: it gives a
# path that starts at an input delay with a reference pin no credit for the
# clock path that the reference pin and the capturing register share (clock
# reconvergence pessimism). On pass 5 it read -28.5 ps at FF on
# vtx3_data[100] into link slice 3, where OpenSTA reads -8.5 ps with 20.2 ps
# of credit on the shared scan_clk buffers, and it found some 1,800 ends
# under 0 where sign-off found 100, so a repair in the layout timer alone
# would pad ends that meet hold.
#
# OpenSTA lists the ends under the margin at each corner with their slack
# (scripts/shift_hold_ends.tcl, files ECO_ENDS). Each step runs in a session
# of one corner, ECO_CORNER, as sign-off times each corner alone (the shift
# constraints choose the held inputs' reference register by the corners
# loaded):
#
#   measure  On the routed layout after the setup ECOs (14_vt_eco), adds OpenSTA's shortfall of each listed
#            end to the layout timer's own slack of the same path (the
#            end's worst path in OpenSTA, from its startpoint), which gives
#            the end's target in the layout timer, and writes the targets
#            to ECO_TARGETS. The end's worst path in the layout timer may
#            start elsewhere (a held input, read without its credit), and
#            is then padded to the same target.
#   repair   Repairs the listed ends of the corner to their targets, in
#            groups of one target, lowest first, with every other end held
#            out, routes the new cells as an ECO on ECO_FROM and saves
#            ECO_TO. The corners follow one another on one layout.
#
# A target is absolute, so a corner's repair after another's still aims at
# the slack that OpenSTA's reading asks for.

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/route.tcl
source flow/vcp_top/settings.tcl
source tools/layout_hooks.tcl

# Hold slack that every listed end keeps in OpenSTA's reading, and the step
# of the targets. The ends are listed under 3 ps, and the repair aims 3 ps
# further, since the layout timer prices most nets by a quick extraction
# (about 2% off) where OpenSTA reads OpenROAD's. Targets taken from each
# end's worst path in the layout timer instead of OpenSTA's own left two of
# 182 ends at FF under 0 on pass 5 (-1.1 ps): their worst path in OpenSTA
# starts at a link slice register, in the layout timer at a held input.
set eco_hold_margin_ps 6.0
set eco_target_step_ps 1.0

set step    [need_env ECO_STEP]
set corner  [need_env ECO_CORNER]
set targets_file [need_env ECO_TARGETS]
if {$step ni {measure repair}} { error "shift eco: no step $step" }
set from [expr {$step eq "measure" ? "14_vt_eco" : [need_env ECO_FROM]}]

# ----------------------------------------------------------------------------
# Shift mode at one corner
# ----------------------------------------------------------------------------
# scan_en stays free, as in the shift-hold stage: held at 1, it would stop
# the clock at every clock gate in the layout timer.
set flow_sdc constraints/vcp_top_shift.sdc
set ::clock_tree_built 1
open_top_stage $from [list $corner]
set_case_analysis 1 [get_ports scan_mode]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_layer-$max_routing_layer
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# A pin or port by its full name, brackets and all
proc end_object {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set object [get_pins -quiet $pattern]
    if {![llength $object]} { set object [get_ports -quiet $pattern] }
    if {![llength $object]} { error "shift eco: no pin or port $name in the layout" }
    return $object
}

# The layout timer's hold slack of the path from start to end
proc path_slack {start end} {
    set from [end_object $start]
    set paths [find_timing_paths -path_delay min -from $from -to [end_object $end] \
                   -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "shift eco: the layout timer finds no hold path from $start to $end" }
    return [get_property [lindex $paths 0] slack]
}

# Reads "corner end value ..." lines of a file with fields fields a line,
# checked against its "ends N" line
proc read_ends {file {fields 3}} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set found {}
    set counted ""
    foreach line $lines {
        if {$line eq "" || [string match #* $line]} continue
        if {[lindex $line 0] eq "ends"} { set counted [lindex $line 1]; continue }
        if {[llength $line] != $fields || ![string is double -strict [lindex $line 2]]} {
            error "shift eco: $file: unread line '$line'"
        }
        lappend found $line
    }
    if {$counted eq "" || $counted != [llength $found]} {
        error "shift eco: $file holds [llength $found] ends, and its count says '$counted'"
    }
    return $found
}

# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------
if {$step eq "measure"} {
    set short [dict create]
    foreach file [need_env ECO_ENDS] {
        foreach line [read_ends $file 4] {
            lassign $line line_corner end slack start
            if {[string toupper $line_corner] eq $corner} { dict set short $end [list $slack $start] }
        }
    }
    set channel [open $targets_file w]
    puts $channel "# Generated by flow/vcp_top/14_shift_eco.tcl: layout-timer hold targets at $corner (ps)"
    dict for {end found} $short {
        lassign $found slack start
        set target [expr {[path_slack $start $end] + $eco_hold_margin_ps - $slack}]
        puts $channel [format "%s %s %.2f" $corner $end $target]
    }
    puts $channel "ends [dict size $short]"
    close $channel
    puts "shift eco: [dict size $short] targets at $corner"
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set targets [dict create]
foreach line [read_ends $targets_file] {
    lassign $line line_corner end target
    if {$line_corner ne $corner} { error "shift eco: $targets_file holds a target of $line_corner" }
    dict set targets $end $target
}

set hold_list $stage_dir/reports/hold_buffers_shift_eco.txt
set added 0
if {[dict size $targets]} {
    # Every other end that the layout timer finds under the highest target
    # is held out of the repair.
    set highest [tcl::mathfunc::max {*}[dict values $targets]]
    set others {}
    foreach path [find_timing_paths -path_delay min -slack_max [expr {$highest + $eco_target_step_ps}] \
                      -group_path_count 10000000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists $targets $end]} { lappend others [get_property $path endpoint] }
    }
    if {[llength $others]} { set_false_path -hold -to $others }
    puts "shift eco: [llength $others] other ends under [format %.1f $highest] ps held out at $corner"

    # Groups of one target, lowest first; a group that is done is held out
    # of the later ones. Only the ends that miss their target are padded.
    set groups [dict create]
    dict for {end target} $targets {
        dict lappend groups [expr {$eco_target_step_ps * ceil($target / $eco_target_step_ps)}] $end
    }
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach target [lsort -real [dict keys $groups]] {
        set ends [dict get $groups $target]
        set before [dict create]
        foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
        repair_timing -hold -hold_margin $target -hold_missed_only -skip_cell_moves
        set channel [open $hold_list a]
        set count 0
        foreach inst [$block getInsts] {
            if {[dict exists $before [$inst getName]]} continue
            puts $channel "[$inst getName] [[$inst getMaster] getName]"
            incr count
        }
        close $channel
        incr added $count
        puts [format "shift eco: %s target %.1f ps, %d ends, %d hold buffers" $corner $target [llength $ends] $count]
        set_false_path -hold -to [lmap end $ends { end_object $end }]
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    set keepouts [cap_rail_vias $rail_via_cap_um $rail_via_keepout_um 0]
    detailed_route -output_drc $stage_dir/reports/route_drc_shift_eco_$corner.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
    foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }
}
puts "shift eco: $added hold buffers at $corner"

set violations [route_violations $stage_dir/reports/route_check_shift_eco_$corner.rpt]
set antennas [check_antennas -report_file $stage_dir/reports/antenna_shift_eco_$corner.txt]
set faults [wiring_fault_count]
puts "shift eco: $violations route violations, $antennas antenna violations, $faults wiring faults at $corner"
if {$violations > 0 || $antennas > 0 || $faults > 0} {
    save_stage [need_env ECO_TO]_failed
    error "shift eco: the route is not clean"
}
save_stage [need_env ECO_TO]
