# ============================================================================
# vcp_top_common.sdc  Drivers, loads and derates for both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have typical views only, so their delays take 10% either way.
foreach memory {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$memory]
}
