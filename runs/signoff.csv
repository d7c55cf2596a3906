name,figure,value
vcp_lane,bench_lane_cycles_per_triangle,3
vcp_lane,cell_area_um2,3724.97
vcp_lane,core_area_um2,5379.09
vcp_lane,die_area_um2,5709.64
vcp_lane,excepted_endpoints,812
vcp_lane,exceptions,12
vcp_lane,hold_slack_ns,0.005564
vcp_lane,max_delays_ns,0.8
vcp_lane,period_ns,0.8
vcp_lane,power_mw,5.66574
vcp_lane,setup_slack_ns,0.01917
vcp_lane,synth_cells,18650
vcp_lane,timed_endpoints,19520
vcp_lane,wire_length_um,95518.2
vcp_top,bench_core_cycles_per_attribute_beat,1
vcp_top,bench_core_cycles_per_triangle,1
vcp_top,cell_area_um2,11297.1
vcp_top,core_area_um2,85322.6
vcp_top,die_area_um2,85322.6
vcp_top,excepted_endpoints,168
vcp_top,exceptions,12
vcp_top,hold_slack_ns,0.002849
vcp_top,max_delays_ns,0.8
vcp_top,period_ns,0.9375
vcp_top,power_mw,132.023
vcp_top,setup_slack_ns,0.005352
vcp_top,synth_cells,43103
vcp_top,timed_endpoints,55328
vcp_top,wire_length_um,1.16056e+06
