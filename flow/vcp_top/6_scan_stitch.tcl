# ============================================================================
# 6_scan_stitch.tcl  Eight top chain segments, scan enable tree
# ============================================================================

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/vcp_top/settings.tcl

open_top_stage 5_global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set domain_of [dict create]
foreach clock $scan_clocks {
    set count 0
    foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {[is_scan_flop [[$inst getMaster] getName]]} {
            dict set domain_of [$inst getName] $clock
            incr count
        }
    }
    puts "scan stitch: $count scan flops on $clock"
}

set all_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]]} { lappend all_flops $inst }
}
if {[dict size $domain_of] != [llength $all_flops]} {
    error "scan stitch: [dict size $domain_of] of [llength $all_flops] scan flops lie in one domain"
}

# The link slices' flops form a segment of their own in each chain.
set flops {}
set link_flops [dict create]
foreach inst $all_flops {
    if {[regexp {^clk_sc([0-7])$} [dict get $domain_of [$inst getName]] -> lane]} {
        dict lappend link_flops $lane $inst
    } else {
        lappend flops $inst
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The flops are shared out by place: four columns of equal count from west
# to east, each split at its middle flop, the north half for the lane above
# (0 to 3) and the south half for the lane below (4 to 7). Chain N then
# ends next to lane N, at u_lockup_topN.
set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [inst_center $inst] 0] $inst }]]
set per_column [expr {([llength $by_x] + 3) / 4}]
set chains [dict create]
for {set column 0} {$column < 4} {incr column} {
    set part [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set by_y [lsort -integer -index 0 [lmap item $part { list [lindex [inst_center [lindex $item 1]] 1] [lindex $item 1] }]]
    set half [expr {[llength $by_y] / 2}]
    dict set chains [expr {$column + 4}] [lmap item [lrange $by_y 0 [expr {$half - 1}]] { lindex $item 1 }]
    dict set chains $column [lmap item [lrange $by_y $half end] { lindex $item 1 }]
}

# Each segment takes its clk_core flops first and its clk_cfg flops last,
# so that it crosses between the two trees once.
set band_height [expr {4 * 270 * $dbu / 1000}]
for {set chain 0} {$chain < 8} {incr chain} {
    set lockup [find_lockup $block [format $scan_lockup $chain]]
    set counts {}
    foreach clock {clk_core clk_cfg} {
        set own [lmap inst [dict get $chains $chain] {
            if {[dict get $domain_of [$inst getName]] ne $clock} continue
            set inst
        }]
        if {![llength $own]} continue
        stitch_segment $block $lockup $own {} $band_height
        lappend counts "[llength $own] on $clock"
    }
    puts "scan stitch: chain $chain ahead of [$lockup getName]: [join $counts {, }]"

    # Link slice N, between the top segment's latch and the link's own,
    # which hands the chain to lane N.
    set lockup [find_lockup $block [format $scan_link_lockup $chain]]
    if {![dict exists $link_flops $chain]} { error "scan stitch: link slice $chain has no scan flops" }
    set own [dict get $link_flops $chain]
    stitch_segment $block $lockup $own {} $band_height
    puts "scan stitch: chain $chain ahead of [$lockup getName]: [llength $own] on clk_sc$chain"
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
set buffers [scan_enable_tree $block $scan_enable_port $scan_enable_fanout $scan_enable_buffer]
puts "scan stitch: $buffers buffers in the $scan_enable_port tree"

save_stage 6_scan_stitch
