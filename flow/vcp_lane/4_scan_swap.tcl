# ============================================================================
# 4_scan_swap.tcl  Plain flops to scan flops
# ============================================================================

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/vcp_lane/settings.tcl

open_stage 3_power

set block [ord::get_db_block]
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
puts "scan swap: [llength $kept] reset synchronizer flops left out: [lsort $kept]"

save_stage 4_scan_swap
