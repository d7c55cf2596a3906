# ============================================================================
# vcp_lane_shift.sdc  Lane constraints, scan shift mode
# ============================================================================

set vcp_lane_mode shift
source [file join [file dirname [info script]] vcp_lane_base.sdc]
