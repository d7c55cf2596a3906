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
vcp_top,cell_area_um2,10985.4
vcp_top,core_area_um2,85322.6
vcp_top,die_area_um2,85322.6
vcp_top,excepted_endpoints,168
vcp_top,exceptions,12
vcp_top,hold_slack_ns,0.003101
vcp_top,max_delays_ns,0.8
vcp_top,period_ns,0.9375
vcp_top,power_mw,131.076
vcp_top,setup_slack_ns,0.005884
vcp_top,synth_cells,43771
vcp_top,timed_endpoints,55328
vcp_top,wire_length_um,1.14444e+06
