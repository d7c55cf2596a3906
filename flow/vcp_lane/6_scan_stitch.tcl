# ============================================================================
# 6_scan_stitch.tcl  Scan chain segments by location, scan enable tree
# ============================================================================

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/vcp_lane/settings.tcl

open_stage 5_global_place

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------
# The functional clock that reaches a flop names its domain; scan_clk
# reaches them all through the clock muxes.
set domains {}
foreach {lockup clock} $scan_segments {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {[is_scan_flop [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    dict set domains $clock $flops
    puts "scan stitch: [llength $flops] scan flops on $clock"
}

set total 0
foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]]} { incr total }
}
set found [tcl::mathop::+ {*}[lmap {clock flops} $domains { llength $flops }]]
if {$found != $total} { error "scan stitch: the domains hold $found scan flops, the lane $total" }

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------
# Bands of four rows keep each chain hop short.
set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach {lockup clock} $scan_segments {
    set own [dict get $domains $clock]
    set other {}
    dict for {name flops} $domains { if {$name ne $clock} { lappend other {*}$flops } }
    set avoid [first_stages $block $own $other]
    set order [stitch_segment $block [find_lockup $block $lockup] $own $avoid $band_height]
    puts "scan stitch: [llength $order] flops ahead of $lockup, [llength $avoid] synchronizer first stages kept from its end"
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
set buffers [scan_enable_tree $block $scan_enable_port $scan_enable_fanout $scan_enable_buffer]
puts "scan stitch: $buffers buffers in the $scan_enable_port tree"

save_stage 6_scan_stitch
