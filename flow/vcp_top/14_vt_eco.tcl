# ============================================================================
# 14_vt_eco.tcl  Threshold swaps on the ends that miss setup at SS
# ============================================================================
# On pass 6 the repair on the route ended 25.4 ps short at SS, on four
# families of long paths across the band (vertex block counters into
# lite_rdata, done_entry into aw_held, merge_triangle into remap look_hit,
# remap issue_id into the queue entries), and took its third round back:
# each of its sizing and buffering moves moves cells and wires on a full
# route. A cell of the kit and its twins of the other thresholds share one
# footprint, and their pins, wires and vias are the same: only the implant
# layers differ. A swap to the super-low threshold twin therefore changes
# no wire, and asks for no routing.
#
# For every end under the margin at SS, the cells of its worst path are
# swapped in three steps, each repeated while it swaps something: first the
# logic between the registers, then the registers that capture, whose setup
# time is about 19 ps shorter at SS, and last the registers that launch,
# whose clock to output is shorter, since that takes hold slack from the
# scan flip-flop that follows in the chain. No clock cell is swapped.
# A swap that leaves a functional end (not a scan input) under the hold
# margin at any corner is taken back. The margin is the flow's hold margin
# before the route, not the route's: with a route margin of 3 ps a launching
# register of clk_cfg (ring_size_value[0]) stayed swapped at 8.0 ps of hold
# into clk_core at SS in the layout timer, which sign-off read as 0.3 ps
# (its extraction gives the capturing tree 5.8 ps more). Scan inputs that
# miss hold are left to the shift-mode hold ECO that follows, which repairs
# them in shift mode.

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/route.tcl
source flow/vcp_top/settings.tcl
source tools/layout_hooks.tcl

# Setup slack at SS under which an end's paths are worked (sign-off read
# 3.1 ps less than the layout timer on pass 5r), the most rounds of each
# step and passes of the three, the paths looked at a round, and the worst
# paths of each end, since an end that a register bank launches has as many
# paths within a few picoseconds of its worst.
set vt_margin_ps   12.0
set vt_rounds      6
set vt_passes      4
set vt_path_count  4000
set vt_end_paths   8

set ::clock_tree_built 1
open_top_stage 14_retap_eco $timing_corners
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extract_options
set corners [string tolower $timing_corners]
set before [corner_slacks $corners]
puts "vt eco: before $before"

set block [ord::get_db_block]
set db [ord::get_db]

# The super-low threshold twin of a cell, or "" for a cell that has none or
# is one already.
proc slvt_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} { return "" }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} { return "" }
    return $twin
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# A cell that drives or takes a clock net, other than a register's clock
# pin, is a clock cell.
proc is_clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[is_register $inst] && [$iterm isInputSignal]} continue
        return 1
    }
    return 0
}

# The instances of a path from its startpoint on, as {launch logic...
# capture}: the first is the launching instance, the last the capturing one.
proc path_insts {path} {
    set block [ord::get_db_block]
    set start [get_full_name [get_property $path startpoint]]
    set insts {}
    set data 0
    foreach pin [lreverse [[$path path] pins]] {
        set name [get_full_name $pin]
        if {!$data} {
            if {$name ne $start} continue
            set data 1
        }
        set slash [string last / $name]
        if {$slash < 0} continue
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        if {[llength $insts] == 0 || [lindex $insts end] ne $inst} { lappend insts $inst }
    }
    return $insts
}

# Original master of every swapped instance, by name, and the instances
# that a swap took back for hold, which stay as they are
set swapped [dict create]
set held [dict create]

proc swap_step {step} {
    global vt_margin_ps vt_rounds vt_path_count vt_end_paths swapped held corners
    set swaps 0
    for {set round 1} {$round <= $vt_rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -corner ss -slack_max $vt_margin_ps \
                      -group_path_count $vt_path_count -endpoint_path_count $vt_end_paths -unique_paths_to_endpoint]
        set count 0
        foreach end $ends {
            set insts [path_insts $end]
            set last [expr {[llength $insts] - 1}]
            switch $step {
                logic   { set chosen [lrange $insts 1 end-1] }
                capture { set chosen [lrange $insts end end] }
                launch  { set chosen [lrange $insts 0 0] }
            }
            foreach inst $chosen {
                if {[is_clock_cell $inst]} continue
                if {$step eq "logic" && [is_register $inst]} continue
                if {$step ne "logic" && ![is_register $inst]} continue
                if {[dict exists $held [$inst getName]]} continue
                set twin [slvt_twin $inst]
                if {$twin eq ""} continue
                dict set swapped [$inst getName] [[$inst getMaster] getName]
                $inst swapMaster $twin
                incr count
            }
        }
        puts "vt eco: $step round $round, [llength $ends] paths under $vt_margin_ps ps, $count swaps, [dict size $swapped] in all"
        incr swaps $count
        if {$count == 0} break
    }
    return $swaps
}

# A launching register swapped can put other logic on the worst path, so
# the three steps are repeated while they swap.
proc swap_passes {} {
    global vt_passes
    for {set pass 1} {$pass <= $vt_passes} {incr pass} {
        set swaps 0
        foreach step {logic capture launch} { incr swaps [swap_step $step] }
        puts "vt eco: pass $pass, $swaps swaps"
        if {$swaps == 0} break
    }
}
swap_passes

# Reset reach. The specification bounds each reset from its port to the
# synchronizers that take it at 800 ps. The lane's timing view gives its
# reset pins a setup arc against clk_core that counts the lane's clock
# insertion, so the top's bound reads 155 ps longer at a lane pin than it
# is, and the repairs left rst_core_n reaching lane 4 after 791 ps: 877 ps
# at the synchronizers in flat timing (lane 4 adds 86 ps). Here each lane's
# reset pins are held to the top's share of the bound, the rest left to the
# lane with a margin for the difference between the layout timer and the
# flat run, by the same swaps on the cells of the path.
set reset_lane_budget_ps 680.0
proc reset_arrival {pin} {
    set end [find_timing_paths -to $pin -path_delay max -corner ss]
    if {$end eq ""} { return [list "" 0.0] }
    return [list $end [sta::time_sta_ui [[$end path] arrival]]]
}
for {set round 1} {$round <= $vt_rounds} {incr round} {
    set count 0
    foreach lane {0 1 2 3 4 5 6 7} {
        foreach port {rst_core_n rst_sc_n} {
            lassign [reset_arrival [get_pins u_lane$lane/$port]] end arrival
            if {$end eq "" || $arrival <= $reset_lane_budget_ps} continue
            foreach inst [path_insts $end] {
                if {[is_register $inst] || [is_clock_cell $inst]} continue
                set twin [slvt_twin $inst]
                if {$twin eq ""} continue
                dict set swapped [$inst getName] [[$inst getMaster] getName]
                $inst swapMaster $twin
                incr count
            }
            puts [format "vt eco: reset round %d, u_lane%d/%s reached after %.1f ps" $round $lane $port $arrival]
        }
    }
    if {$count == 0} break
}
foreach lane {0 1 2 3 4 5 6 7} {
    foreach port {rst_core_n rst_sc_n} {
        lassign [reset_arrival [get_pins u_lane$lane/$port]] end arrival
        set verdict [expr {$arrival <= $reset_lane_budget_ps ? "within" : "beyond"}]
        puts [format "vt eco: u_lane%d/%s reached after %.1f ps, %s %.0f ps" $lane $port $arrival $verdict $reset_lane_budget_ps]
    }
}

puts "vt eco: swapped [corner_slacks $corners]"

# Hold guard: a functional end under the margin whose path passes a swapped
# cell gets that cell back.
proc hold_guard {} {
    global corners hold_margin_ps swapped held
    set block [ord::get_db_block]
    set restored 0
    foreach corner $corners {
        set ends [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin_ps \
                      -group_path_count 10000 -endpoint_path_count 1]
        foreach end $ends {
            set pin [get_full_name [get_property $end endpoint]]
            if {[string match */SI $pin]} continue
            foreach inst [path_insts $end] {
                set name [$inst getName]
                if {![dict exists $swapped $name]} continue
                $inst swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
                dict unset swapped $name
                dict set held $name 1
                incr restored
                puts "vt eco: $name back for hold at $pin ($corner)"
            }
        }
    }
    return $restored
}
# A cell taken back leaves the ends that it served short again: the swaps
# run anew around the cells held, until the guard takes nothing back.
for {set turn 1} {$turn <= 4 && [hold_guard] > 0} {incr turn} {
    puts "vt eco: turn $turn, [dict size $held] cells held for hold"
    swap_passes
}
if {[hold_guard] > 0} { error "vt eco: the hold guard still takes swaps back after four turns" }

set after [corner_slacks $corners]
puts "vt eco: after $after"
set registers 0
foreach name [dict keys $swapped] {
    if {[is_register [$block findInst $name]]} { incr registers }
}
puts "vt eco: [dict size $swapped] cells to the super-low threshold, $registers of them registers"

# The wiring is as before: the route checks stand, and the wiring check
# says so.
set faults [wiring_fault_count]
if {$faults > 0} {
    error "vt eco: $faults wiring faults"
}
save_stage 14_vt_eco
write_def $stage_dir/14_vt_eco.def

set out [open $stage_dir/reports/vt_eco.txt w]
foreach name [lsort [dict keys $swapped]] {
    puts $out "$name [dict get $swapped $name] [[[$block findInst $name] getMaster] getName]"
}
close $out
write_summary $stage_dir/reports/vt_eco_summary.txt $after
