# ============================================================================
# 10_cts.tcl  Clock trees of the top and the SRAM branches
# ============================================================================

source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/vcp_top/settings.tcl
source flow/common/clock_balance.tcl

open_top_stage 8_detail_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc is_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

proc term_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
# The placer leaves the root cells wherever their few data nets pull them,
# with repair buffers between the divider and the clk_cfg mux. Those
# buffers are taken out, and the roots go to one point in the band.
set root_cells {}
foreach pattern $clock_root_cells {
    set found 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend root_cells $inst
            incr found
        }
    }
    if {!$found} { error "cts: no root cell matches $pattern" }
}

set divider [lindex [lsearch -all -inline -glob [lmap inst $root_cells { $inst getName }] u_clocks.divider_q*] 0]
set divider [$block findInst $divider]
set cfg_mux [$block findInst u_clocks.u_mux_cfg.u_gate]

# Buffers from the divider output to the clk_cfg mux input
set removed 0
set net [[$cfg_mux findITerm A1] getNet]
while {1} {
    set cell [driver_of $net]
    if {$cell eq "" || $cell eq $divider} break
    if {[is_buffer $cell]} {
        set input [[$cell findITerm A] getNet]
        set output [[$cell findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $cell} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        incr removed
        set net $input
    } else {
        lappend root_cells $cell
        set net [[lindex [lmap iterm [$cell getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
    }
}

# The divider's output reaches the clk_cfg mux through an inverter that
# also drives the divider's next state and lite_phase, whose logic the
# placer left 40 um away. On pass 16's placement that INVx1 took 116 ps
# and 255 ps of slew into clk_cfg. The mux gets an inverter of its own.
set clock_cfg_inverter INVx3_ASAP7_75t_SL
set phase_net [[$cfg_mux findITerm A1] getNet]
set phase_cell [driver_of $phase_net]
if {$phase_cell ne "" && [string match INV* [[$phase_cell getMaster] getName]] &&
    [driver_of [[$phase_cell findITerm A] getNet]] eq $divider &&
    [llength [$phase_net getITerms]] > 2} {
    set data_loads [expr {[llength [$phase_net getITerms]] - 2}]
    set inverter [odb::dbInst_create $block [$db findMaster $clock_cfg_inverter] clock_cfg_invert]
    set branch [odb::dbNet_create $block clock_cfg_phase]
    [$inverter findITerm A] connect [[$phase_cell findITerm A] getNet]
    [$inverter findITerm Y] connect $branch
    [$cfg_mux findITerm A1] disconnect
    [$cfg_mux findITerm A1] connect $branch
    lappend root_cells $inverter
    puts "cts: clk_cfg mux takes its own inverter, [[$phase_cell getMaster] getName] [$phase_cell getName] keeps $data_loads data loads"
} else {
    error "cts: the clk_cfg mux is not fed by an inverter of the divider with data loads"
}

set die [$block getDieArea]
set root_x [expr {round($clock_root_x * $dbu)}]
set root_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst $root_cells {
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
}
puts "cts: [llength $root_cells] root cells to [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] um, $removed buffers taken out"

# ----------------------------------------------------------------------------
# Sinks held out of the tree
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far from their registers, and the divider among the registers. Their clock
# pins are taken off until the tree stands.
set memory_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $memories} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        lappend memory_pins $iterm
        $iterm disconnect
    }
}
set divider_clock [$divider findITerm CLK]
set root_net [$divider_clock getNet]
$divider_clock disconnect
puts "cts: [llength $memory_pins] SRAM clock pins and the divider held out"

detailed_placement

# ----------------------------------------------------------------------------
# Threshold of the clock cells
# ----------------------------------------------------------------------------
# The root muxes, the divider and the clock gates take their SLVT twins, and
# the tree builder SLVT buffers. On the routed pass 6 at SS the same swap
# took the clk_core insertion delay from 656.9 to 442.5 ps with derates,
# clk_cfg from 480.6 to 362.9 ps and the clk_sc3 skew among the link
# registers from 102.0 to 67.5 ps.
set swapped [clock_cells_to_vt $clock_vt $clock_root_cells $clock_gate_masters]
puts "cts: $swapped root cells and clock gates to $clock_vt"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# clk_core is built from its port: the lanes' clk_core pins hang on the
# port net, and the builder balances their insertion delay from the lane
# view against the registers behind the mux. Each clk_sc port gets a
# buffer in its edge strip, and scan_clk reaches the same trees through the
# muxes.
# No tree waits for another: with the divider held out, the builder takes
# clk_cfg to start at the mux and delayed its tree by 197 ps against
# clk_core, which the divider's own 200 ps then made later still.
# The clk_core mux is not copied. Copies placed at the port tree's leaves
# put the latest registers behind a leaf at 337 ps, moved the mux itself
# 133 um from the divider and left the SRAMs only the leaves of one copy
# to tap (pass 15).
# The root cells are held where they stand, so that the divider stays on
# a short net beside the mux.
foreach inst $root_cells { $inst setPlacementStatus FIRM }
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew_ps -apply_ndr root_only -no_tree_balance \
    -no_gate_clones
foreach inst $root_cells {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    puts "cts: [$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
}
report_cts -out_file $stage_dir/reports/cts.txt

# The divider takes the root net beside the clk_core mux, so clk_cfg starts
# where clk_core starts.
$divider_clock connect $root_net

# ----------------------------------------------------------------------------
# SRAM branches
# ----------------------------------------------------------------------------
# Each SRAM clock pin is driven by a buffer beside the macro, fed from the
# tree a fixed number of levels above the leaf buffer nearest the pin. The
# macro is then clocked ahead of the registers round it, which leaves hold
# margin at its inputs and setup margin on its read data.
# Only leaves that reach the clk_core mux through buffers alone qualify: a
# leaf behind a clock gate would gate the SRAM's clock with it.
set core_mux [$block findInst u_clocks.u_mux_core.u_gate]
proc reaches_mux {inst mux} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set parent [driver_of [[$inst findITerm A] getNet]]
        if {$parent eq $mux} { return 1 }
        if {$parent eq "" || ![is_buffer $parent]} { return 0 }
        set inst $parent
    }
    return 0
}

set leaf_buffers {}
foreach inst [$block getInsts] {
    if {![is_buffer $inst] || ![string match clkbuf_leaf* [$inst getName]]} continue
    if {![reaches_mux $inst $core_mux]} continue
    lappend leaf_buffers [concat [lmap value [$inst getLocation] { set value }] [list $inst]]
}
if {![llength $leaf_buffers]} { error "cts: no leaf buffers found" }

set master [$db findMaster $memory_clock_buffer]
set index 0
foreach iterm $memory_pins {
    lassign [term_center $iterm] x y
    set nearest ""
    set distance ""
    foreach item $leaf_buffers {
        lassign $item leaf_x leaf_y inst
        set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance eq "" || $span < $distance} {
            set distance $span
            set nearest $inst
        }
    }
    # The walk stops below the root buffer. Where the builder put the clock
    # gates at the top of the tree, the ungated leaves lay three levels
    # below the mux, and twelve SRAM branches on the mux's own net took the
    # clk_core tree's latest register from 451 to 676 ps (pass 13).
    set tap [[$nearest findITerm A] getNet]
    for {set level 1} {$level < $memory_clock_levels} {incr level} {
        set parent [driver_of $tap]
        if {$parent eq "" || ![is_buffer $parent]} break
        set above [[$parent findITerm A] getNet]
        set grandparent [driver_of $above]
        if {$grandparent eq "" || $grandparent eq $core_mux} break
        if {[driver_of [[$grandparent findITerm A] getNet]] eq $core_mux} break
        set tap $above
    }
    set buffer [odb::dbInst_create $block $master memory_clock_buffer_$index]
    set branch [odb::dbNet_create $block memory_clock_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $branch
    $iterm connect $branch
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$tap getName]"
    incr index
}

# ----------------------------------------------------------------------------
# Latency balancing of clk_core across both levels
# ----------------------------------------------------------------------------
# The clk_core skew limit holds from the top pin to every register of both
# levels. Each lane's clk_core pin counts as a register clocked the lane's
# latest internal latency later (its final clock tree report at SS), the
# top's registers as they are; the SRAMs keep their early branches and the
# divider stays at the root. Early branches get delay buffers until each
# lies within one buffer's delay of the latest register.
set ::clock_tree_built 1
read_sdc $flow_sdc
free_scan_controls
set_propagated_clock [all_clocks]
foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay
    set_timing_derate -$side 1.0 -net_delay
}
estimate_parasitics -placement
set lane_latency [lane_clock_latency [need_env LANE_CLOCK_FIGURES] clk_core ss]
set sinks [clock_balance_sinks clk_core [dict create vcp_lane/clk_core $lane_latency] {*divider_q*}]
puts "cts: balancing [dict size $sinks] clk_core sinks, lane latency $lane_latency ps"
set balance [clock_balance::run [list [[$block findBTerm clk_core] getNet]] $sinks \
                 $clock_balance_buffers clock_balance $clock_balance_rounds \
                 $clock_balance_step_ps $clock_balance_tolerance_ps]
set channel [open $stage_dir/reports/clock_balance.txt w]
puts $channel "clk_core at SS without derates, placement estimates; lane latency $lane_latency ps"
foreach line [dict get $balance report] { puts $channel $line }
close $channel

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean register arrival once the tree stands.
read_sdc $flow_sdc
free_scan_controls
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose

save_stage 10_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_clock_tree_figures $stage_dir/reports/clock_tree_10_cts.txt [clock_tree_figures default]
