# ============================================================================
# settings.tcl  Lane settings that break the floorplan targets
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Utilization counts the synthesized cells with their scan flops and taps.
set core_utilization     0.62
set core_aspect          2.5
set core_margin_um       1.08
set site_name            asap7sc7p5t
set tap_cell             TAPCELL_ASAP7_75t_R
set tap_distance_um      25

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set min_routing_layer    M2
set max_routing_layer    M6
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
