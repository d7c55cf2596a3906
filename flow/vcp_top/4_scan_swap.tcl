# ============================================================================
# 4_scan_swap.tcl  Plain flops to scan flops
# ============================================================================

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/vcp_top/settings.tcl

open_top_stage 3_power

set block [ord::get_db_block]
set db    [ord::get_db]
lassign [scan_swap $block $scan_enable_port INVx2_ASAP7_75t_R] swapped inverted kept
puts "scan swap: $swapped flops swapped, $inverted with an inverter behind QN"

# Only the reset synchronizers keep plain flops.
set sync_flops [reset_sync_flops $block]
foreach name $kept {
    if {$name ni $sync_flops} {
        set master [[[$block findInst $name] getMaster] getName]
        error "scan swap: $name ($master) has no scan twin"
    }
}
puts "scan swap: [llength $kept] reset synchronizer flops left out"

# ----------------------------------------------------------------------------
# Divider
# ----------------------------------------------------------------------------
# The swap takes every plain flop, but the clk_cfg divider must stay out of
# the chains: its scan flops are put back to the plain flop of the same
# drive, on the same nets.
set restored 0
set divider 0
foreach pattern $scan_keep_cells {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name]} continue
        set master [[$inst getMaster] getName]
        if {[is_plain_flop $master]} { incr divider }
        if {![regexp {^SDF([HL])(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} continue
        set data  [net_of $inst D]
        set clock [net_of $inst CLK]
        set qn    [net_of $inst QN]
        odb::dbInst_destroy $inst
        set plain [odb::dbInst_create $block [$db findMaster DFF${edge}QN${drive}_$suffix] $name]
        [$plain findITerm D]   connect $data
        [$plain findITerm CLK] connect $clock
        [$plain findITerm QN]  connect $qn
        incr restored
        incr divider
    }
}
if {!$divider} { error "scan swap: no divider flop matches $scan_keep_cells" }
puts "scan swap: $divider divider flops kept plain, $restored of them swapped back"

# The new flops join the fences of the cells that they replace.
fill_regions

save_stage 4_scan_swap
