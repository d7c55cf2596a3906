# ============================================================================
# vcp_lane_views.sdc  Lane constraints for its abstract timing views
# ============================================================================

# Both modes' arcs, as in the flow, and no driving cell on the inputs.
set vcp_lane_mode flow
set vcp_lane_views 1
source [file join [file dirname [info script]] vcp_lane_base.sdc]
