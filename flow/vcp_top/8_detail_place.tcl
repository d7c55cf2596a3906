# ============================================================================
# 8_detail_place.tcl  Legal placement, DEF and netlist for the checks
# ============================================================================

source flow/common/setup.tcl
source flow/vcp_top/settings.tcl

open_top_stage 7_repair

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 8_detail_place
write_def $stage_dir/8_detail_place.def
write_verilog $stage_dir/8_detail_place.v
