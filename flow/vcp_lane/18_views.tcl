# ============================================================================
# 18_views.tcl  Routed lane abstract and one corner's timing view
# ============================================================================

source flow/common/setup.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock to output, which hides hold misses at the top.
set corner [need_env VIEW_CORNER]
set views [need_env VIEW_DIR]
file mkdir $views

# Both modes' arcs and no driving cell, which the model would count into
# every arc.
set flow_sdc constraints/vcp_lane_views.sdc
set ::clock_tree_built 1
open_stage 17_final $corner
read_spef $stage_dir/final.spef

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/vcp_lane.lef
}
set name vcp_lane_[string tolower $corner]
write_timing_model -library_name $name -cell_name vcp_lane $views/$name.lib
