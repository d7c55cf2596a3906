# ============================================================================
# settings.tcl  Lane layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Utilization counts the synthesized cells with their scan flops and taps.
set core_utilization     0.62
set core_aspect          1.6
set core_margin_um       1.08
set site_name            asap7sc7p5t
set tap_cell             TAPCELL_ASAP7_75t_R
set tap_distance_um      25

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set min_routing_layer    M2
set max_routing_layer    M5
set pin_layer            M5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Ports on the outer long edge (north in the lane's frame); every other
# port is on the inner long edge.
set outer_edge_ports     {vtx_valid vtx_ready vtx_data clk_sc rst_sc_n}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width_um        0.018
set rail_pitch_um        0.54
set m4_strap_width_um    0.024
set m4_strap_pitch_um    10.8
set m5_strap_width_um    0.12
set m5_strap_pitch_um    5.4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each lockup latch ends the chain segment of the clock that it follows.
set scan_segments        {u_lockup_sc clk_sc u_lockup_core clk_core}
set scan_enable_port     scan_en
set scan_enable_fanout   24
set scan_enable_buffer   BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density        0.70

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Trunks run on M4 and M5, so estimates price clock wires as M5 rather than
# at the platform's 51 ohm/um. The skew bound leaves room under the 80 ps
# of clk_sc and scan_clk for what routing adds.
set clock_min_layer      M4
set clock_wire_layer     M5
# Clock cells are SLVT: the two root muxes, the clock gates and the tree's
# buffers (flow/common/clock_balance.tcl).
set clock_vt             SL
set clock_root_cells     {u_clock_core.u_gate u_clock_sc.u_gate}
set clock_gate_masters   {ICG*}
set clock_root_buffer    BUFx12_ASAP7_75t_SL
set clock_buffers        {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_max_skew_ps    60
# Latency balancing of clk_core and clk_sc: delay buffers on early
# branches, in rounds
# Delay buffers, the slower first
set clock_balance_buffers {BUFx4_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_balance_rounds 6
# A branch is moved if it lies at least the step ahead of the latest
# register, and a buffer that takes it more than the tolerance past it
# is taken out again.
set clock_balance_step_ps 20.0
set clock_balance_tolerance_ps 3.0

# ----------------------------------------------------------------------------
# Repair behind the clock tree
# ----------------------------------------------------------------------------
# Setup binds at SS, hold is repaired at all three corners. The margin on
# placement estimates covers what routing changes; on the global routes
# only a small one is kept, so that ends which still meet get no buffer.
set timing_corners       {SS TT FF}
set hold_margin_ps       10
set route_hold_margin_ps 3
set hold_buffer_max_pct  8

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment     0.25
set rail_via_cap_um      0.005
set rail_via_keepout_um  0.024

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every threshold voltage needs its own fillers, since a gap takes the
# implant of the cells beside it.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
