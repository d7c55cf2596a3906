# ============================================================================
# vcp_lane.sdc  Lane constraints for the layout flow
# ============================================================================

# Both modes at once: scan_en and scan_mode stay free, so the layout also
# repairs hold on the shift paths.
set vcp_lane_mode flow
source [file join [file dirname [info script]] vcp_lane_base.sdc]
