name,figure,value
vcp_lane,bench_lane_cycles_per_triangle,3
vcp_lane,cell_area_um2,3602.66
vcp_lane,core_area_um2,5379.09
vcp_lane,die_area_um2,5709.64
vcp_lane,excepted_endpoints,812
vcp_lane,exceptions,12
vcp_lane,hold_slack_ns,0.005837
vcp_lane,max_delays_ns,0.8
vcp_lane,period_ns,0.8
vcp_lane,power_mw,5.57616
vcp_lane,setup_slack_ns,0.025221
vcp_lane,synth_cells,18650
vcp_lane,timed_endpoints,19520
vcp_lane,wire_length_um,94732.7
vcp_top,bench_core_cycles_per_attribute_beat,1
vcp_top,bench_core_cycles_per_triangle,1
vcp_top,bench_rate_beats_b4,0.9794
vcp_top,bench_rate_beats_b4_idle_reset,0.9794
vcp_top,bench_rate_beats_b4_idle_reset_of_limit,1.0003
vcp_top,bench_rate_beats_b4_of_limit,1.0002
vcp_top,bench_rate_list_b1,0.3074
vcp_top,bench_rate_list_b1_idle_reset,0.3074
vcp_top,bench_rate_list_b1_idle_reset_of_limit,1.0009
vcp_top,bench_rate_list_b1_of_limit,1.0009
vcp_top,bench_rate_mesh,1
vcp_top,bench_rate_mesh_by_writes,0.9989
vcp_top,bench_rate_mesh_by_writes_of_limit,0.9994
vcp_top,bench_rate_mesh_idle_reset,1
vcp_top,bench_rate_mesh_idle_reset_by_writes,0.9989
vcp_top,bench_rate_mesh_idle_reset_by_writes_of_limit,0.9994
vcp_top,bench_rate_mesh_idle_reset_of_limit,1.0006
vcp_top,bench_rate_mesh_of_limit,1.0006
vcp_top,bench_rate_strip_b1,0.7969
vcp_top,bench_rate_strip_b1_idle_reset,0.7969
vcp_top,bench_rate_strip_b1_idle_reset_of_limit,1.0008
vcp_top,bench_rate_strip_b1_of_limit,1.0008
vcp_top,bench_rate_strip_b2,0.4427
vcp_top,bench_rate_strip_b2_idle_reset,0.4427
vcp_top,bench_rate_strip_b2_idle_reset_of_limit,1.0004
vcp_top,bench_rate_strip_b2_of_limit,1.0004
vcp_top,cell_area_um2,12121.9
vcp_top,core_area_um2,85322.6
vcp_top,die_area_um2,85322.6
vcp_top,excepted_endpoints,168
vcp_top,exceptions,12
vcp_top,hold_slack_ns,0.003899
vcp_top,max_delays_ns,0.8
vcp_top,period_ns,0.9375
vcp_top,power_mw,136.671
vcp_top,setup_slack_ns,0.002205
vcp_top,synth_cells,50600
vcp_top,timed_endpoints,66317
vcp_top,wire_length_um,1.18905e+06
