# ============================================================================
# vcp_lane_func.sdc  Lane constraints, functional mode
# ============================================================================

set vcp_lane_mode func
source [file join [file dirname [info script]] vcp_lane_base.sdc]
