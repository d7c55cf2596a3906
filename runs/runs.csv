run,level,stage,wns_setup_ps,tns_setup_ps,wns_hold_ps,overflow,drc,cell_area_um2,note
lane_d8_place,vcp_lane,detail_place,19.1,0,,,,2569,queue depth 8; ideal clocks; SS; synthesized area
lane_d16_place,vcp_lane,detail_place,29.4,0,,,,3479,queue depth 16; ideal clocks; SS; placed area incl. taps
