# ============================================================================
# 7_repair.tcl  Port buffers, electrical and setup repair at SS
# ============================================================================

source flow/common/setup.tcl
source flow/vcp_top/settings.tcl

open_top_stage 6_scan_stitch

# The regions have grouped the logic by data flow. They are dropped here,
# because they cover the band and would push every buffer that repair adds
# into the edge strips and channels.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Every port that switches gets its own buffer, the link ports in the edge
# strip between the die edge and their lane.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Hold waits for the clock tree.
repair_design
repair_timing -setup

save_stage 7_repair
