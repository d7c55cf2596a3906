name,figure,value
vcp_lane,cell_area_um2,3734.2
vcp_lane,core_area_um2,5423.06
vcp_lane,die_area_um2,5754.55
vcp_lane,excepted_endpoints,812
vcp_lane,exceptions,12
vcp_lane,hold_slack_ns,0.006164
vcp_lane,max_delays_ns,0.8
vcp_lane,period_ns,0.8
vcp_lane,setup_slack_ns,0.015269
vcp_lane,synth_cells,19218
vcp_lane,timed_endpoints,19342
vcp_lane,wire_length_um,98018.2
