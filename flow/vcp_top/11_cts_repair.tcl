# ============================================================================
# 11_cts_repair.tcl  Setup and hold repair on the clock trees
# ============================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/vcp_top/settings.tcl

set ::clock_tree_built 1
open_top_stage 10_cts $timing_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# scan_clk distribution
# ----------------------------------------------------------------------------
# In shift mode scan_clk enters every tree where a functional clock enters
# it: at the B inputs of the top's clock muxes (and of the copies that the
# tree builder made of them) and at the lanes' scan_clk pins. Each entry is
# reached through its root's trunk and a branch of its own, padded so that
# scan_clk arrives there as the functional clock arrives at the partner pin
# (the mux's A input, the lane's clk_core pin) plus one common offset. The registers of
# both levels then keep their functional balance in shift mode. The lanes'
# clk_sc trees also start from their scan_clk pins in shift mode, so each
# link mux adds the lane's clk_core to clk_sc difference.
proc is_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

proc term_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_arrival {name} {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {$value eq "-INF"} { set value [get_property [get_pins $name] arrival_max_fall] }
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "scan_clk: no clock arrival at $name"
    }
    return $value
}

proc partner_of {name} {
    if {[regexp {^(.*)/B1$} $name -> gate]} { return $gate/A1 }
    if {[regexp {^(u_lane[0-7])/scan_clk$} $name -> lane]} { return $lane/clk_core }
    error "scan_clk: it reaches $name, which has no functional partner"
}

set scan_port [$block findBTerm scan_clk]
set scan_net  [$scan_port getNet]

# Repair buffers on the port net go first.
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach iterm [$scan_net getITerms] {
        set cell [$iterm getInst]
        if {![is_buffer $cell]} continue
        set output [[$cell findITerm Y] getNet]
        foreach load [$output getITerms] {
            if {[$load getInst] eq $cell} continue
            $load disconnect
            $load connect $scan_net
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        incr removed
        set changed 1
        break
    }
}

# The clk_cfg registers sit about 110 ps ahead of the clk_core registers in
# the functional tree, which alone took the scan_clk window over all
# registers to 208 ps (pass 16). Their entry takes scan_clk 65 ps later.
# This costs only the clk_core to clk_cfg paths, which kept 85 ps of
# shift-mode hold at FF, and gives the 139 clk_cfg to clk_core ends under
# 120 ps the same 65 ps.
set scan_clock_cfg_lag_ps 65.0
set targets [dict create]
foreach iterm [$scan_net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set target [pin_arrival [partner_of $name]]
    if {[regexp {u_link([0-7])[._]} $name -> lane]} {
        set target [expr {$target + [pin_arrival u_lane$lane/clk_core] - [pin_arrival u_lane$lane/clk_sc]}]
    }
    if {[string match *u_mux_cfg* $name]} {
        set target [expr {$target + $scan_clock_cfg_lag_ps}]
    }
    dict set targets $name [list $iterm $target]
}
puts "scan_clk: [dict size $targets] tree entries, $removed repair buffers taken out"

# Chains run along the middle of the band and then straight to their entry,
# with a buffer every step.
set buffer_master [$db findMaster $scan_clock_buffer]
set port_box [$scan_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set step [expr {round($scan_clock_step_um * $dbu)}]
set scan_buffers {}
proc scan_buffer {x y input {master ""}} {
    global block buffer_master scan_buffers
    if {$master eq ""} { set master $buffer_master }
    set index [llength $scan_buffers]
    set buffer [odb::dbInst_create $block $master scan_clock_buffer_$index]
    set output [odb::dbNet_create $block scan_clock_$index]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lappend scan_buffers $buffer
    return $output
}

# A padding buffer that overshoots its target is taken out again, and the
# faster SLVT twin is tried in its place.
set fine_master [$db findMaster [string map {_75t_R _75t_SL} $scan_clock_buffer]]
proc take_back_scan_buffer {iterm previous net} {
    global scan_buffers
    set buffer [lindex $scan_buffers end]
    $iterm disconnect
    $iterm connect $previous
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set scan_buffers [lrange $scan_buffers 0 end-1]
    estimate_parasitics -placement
}

# The chains are clock nets, so that the router and the estimate take them
# to the clock layers as they take the trees.
$scan_net setSigType CLOCK

# A chain of buffers from the port at its own y, then along x and y.
proc scan_chain {net x y} {
    global port_x port_y step
    set points {}
    set count [expr {max(1, int(ceil(double(abs($x - $port_x)) / $step)))}]
    for {set stop 1} {$stop <= $count} {incr stop} {
        lappend points [list [expr {round($port_x + ($x - $port_x) * double($stop) / $count)}] $port_y]
    }
    set count [expr {int(ceil(double(abs($y - $port_y)) / $step))}]
    for {set stop 1} {$stop <= $count} {incr stop} {
        lappend points [list $x [expr {round($port_y + ($y - $port_y) * double($stop) / $count)}]]
    }
    foreach point $points {
        set net [scan_buffer {*}$point $net]
    }
    return $net
}

# The entries of one clock root (a mux and the copies that the tree builder
# made of it) share one trunk to their centre and branch there. The clk_core
# and clk_cfg muxes, which stand together, share one trunk too, since the
# chains pass from clk_cfg to clk_core flip-flops without a lockup latch. With a
# chain of its own for each entry, the derates on about 1 ns of unshared
# buffers cost the link slices up to 100 ps of shift hold between the
# copies of one mux (pass 3c).
proc entry_group {name} {
    if {[regexp {u_link([0-7])[._]} $name -> lane]} { return link$lane }
    if {[regexp {u_mux_(core|cfg)} $name]} { return root }
    return $name
}
set groups [dict create]
dict for {name item} $targets {
    dict lappend groups [entry_group $name] $name
}

set chains [dict create]
dict for {group names} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach name $names {
        lassign [term_center [lindex [dict get $targets $name] 0]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $names]
    set trunk [scan_chain $scan_net [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    foreach name $names {
        set iterm [lindex [dict get $targets $name] 0]
        lassign [term_center $iterm] x y
        $iterm disconnect
        set net [scan_buffer $x $y $trunk]
        $iterm connect $net
        dict set chains $name [list $iterm $net]
    }
    puts "scan_clk: trunk $group to $count entries"
}
detailed_placement

# The common offset is what the slowest entry lacks. Every other chain is
# padded with buffers beside its entry, in two rounds with legalization
# between them. A buffer that takes its entry further past the target than
# the entry lacked before is taken out again: one BUFx4 step had put the
# clk_core mux 17.6 ps past its target and the clk_cfg mux on it, which
# cost the clk_cfg to clk_core paths 17.5 ps of shift-mode hold (pass 16).
# scan_clk is timed here as data from its port. The estimate follows the
# case analysis, so it runs again once the port is free.
unset_case_analysis [get_ports scan_clk]
set_input_delay 0.0 -clock clk_core [get_ports scan_clk]
estimate_parasitics -placement
set offset -1e9
dict for {name item} $targets {
    lassign $item iterm target
    set offset [expr {max($offset, [pin_arrival $name] - $target)}]
}
set padded 0
for {set round 0} {$round < 2} {incr round} {
    dict for {name chain} $chains {
        lassign $chain iterm net
        set target [expr {[lindex [dict get $targets $name] 1] + $offset}]
        lassign [term_center $iterm] x y
        for {set added 0} {$added < 40} {incr added} {
            set short [expr {$target - [pin_arrival $name]}]
            if {$short <= $scan_clock_tolerance_ps} break
            set previous $net
            $iterm disconnect
            set net [scan_buffer $x $y $net]
            $iterm connect $net
            estimate_parasitics -placement
            if {[pin_arrival $name] - $target > $short} {
                take_back_scan_buffer $iterm $previous $net
                set net $previous
                $iterm disconnect
                set net [scan_buffer $x $y $net $fine_master]
                $iterm connect $net
                estimate_parasitics -placement
                if {[pin_arrival $name] - $target > $short} {
                    take_back_scan_buffer $iterm $previous $net
                    set net $previous
                    break
                }
                incr padded
                break
            }
            incr padded
        }
        dict set chains $name [list $iterm $net]
    }
    detailed_placement
    estimate_parasitics -placement
}
set worst 0.0
dict for {name item} $targets {
    set error [expr {[pin_arrival $name] - [lindex $item 1] - $offset}]
    set worst [expr {max($worst, abs($error))}]
    puts [format "scan_clk: %-40s %+7.1f ps from its target" $name $error]
}
puts [format "scan_clk: offset %.1f ps, %d buffers (%d padding), worst entry %.1f ps from its target" \
          $offset [llength $scan_buffers] $padded $worst]
unset_input_delay -clock clk_core [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_clk]

# Repair leaves the distribution as it stands.
foreach cell $scan_buffers {
    $cell setDoNotTouch 1
    [[$cell findITerm Y] getNet] setDoNotTouch 1
}
$scan_net setDoNotTouch 1

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
set hold_list $stage_dir/reports/hold_buffers.txt
file delete $hold_list
repair_hold_listed $hold_margin_ps $hold_list

detailed_placement
check_placement -verbose

save_stage 11_cts_repair

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
lassign [listed_hold_buffers [list $hold_list]] hold_buffers hold_area
set counts [cell_counts $block]
set cell_area [expr {[dict get $counts area_um2] - [macro_area_um2 $block]}]
set share [expr {100.0 * $hold_area / $cell_area}]
set figures [dict create hold_buffers $hold_buffers hold_area_um2 $hold_area \
                 cell_area_um2 $cell_area hold_area_pct $share]
set figures [dict merge $figures [corner_slacks [string tolower $timing_corners]]]
write_summary $stage_dir/reports/cts_repair.txt $figures
puts [format "hold buffers: %d cells, %.1f um2, %.2f%% of cell area" $hold_buffers $hold_area $share]
if {$share >= $hold_buffer_max_pct} {
    puts "hold buffers: over the ${hold_buffer_max_pct}% budget"
}
