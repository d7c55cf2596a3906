run,level,stage,wns_setup_ps,tns_setup_ps,wns_hold_ps,overflow,drc,cell_area_um2,note
lane_d8_place,vcp_lane,detail_place,19.1,0,,,,2569,queue depth 8; ideal clocks; SS; synthesized area
lane_d16_place,vcp_lane,detail_place,29.4,0,,,,3479,queue depth 16; ideal clocks; SS; placed area incl. taps
top_place1_first,vcp_top,detail_place,-601.1,-482970,,,,11238,RTL e51df21; flow as brought up on the stand-in lane; ideal clocks; SS
top_place1_inclusive,vcp_top,detail_place,-475.4,-381109,,,,11954,RTL e51df21; inclusive regions; scan port budget 100 ps
top_place1_claimed,vcp_top,detail_place,-407.7,-47085,,,,9002,RTL e51df21; gates claimed by region; regions dropped before repair
top_place1_final,vcp_top,detail_place,-206.4,-27785,,2851,,8900,RTL e51df21; final floorplan; overflow is gcell edges of a global route
top_place1_rtl2,vcp_top,detail_place,-105.8,-1414,,139,,9617,RTL 2c5aaff; registered controls and outputs; same floorplan
top_place1_rtl2_final,vcp_top,detail_place,-53.4,-327,,1888,,9752,RTL 2c5aaff; lane configuration registers placed; write column 40 um
top_place1_rtl2_channel,vcp_top,detail_place,-74.2,-757,,702,,9540,RTL 2c5aaff; channels 9.72 um within the 10 um limit
lane_route_groute,vcp_lane,global_route,8.0,0,5.7,0,,3734,2026-12-20 RTL a7beeee; flow figures at SS/TT/FF on global routes; hold margin 3 ps kept
lane_route_pass1,vcp_lane,signoff,18.9,0,-8.8,0,45,3745,2026-12-20 RTL a7beeee; first route; whole sign-off; shift hold at data ports; 122 ports without buffer; V1.S.3
lane_route_pass2,vcp_lane,signoff,15.3,0,6.4,0,32,3734,2026-12-20 RTL a7beeee; port buffers; shift delays in the flow SDC; V1 keep-outs at rail vias
lane_route_final,vcp_lane,signoff,15.3,0,6.2,0,0,3734,2026-12-20 RTL a7beeee; M2 end caps at rail vias; whole sign-off with --record; bench does not build
top_place2,vcp_top,detail_place,-5.1,-5.1,,0,,9494,RTL 6f8956b; routed lane views; outline 432.9 x 183.1 um; ideal clocks; SS
top_pass2_groute,vcp_top,global_route,-443.3,-80910,1.6,0,,10460,RTL 6f8956b; flow figures at SS and FF after hold repair; 193848 tracks of first overflow removed by detours
top_pass2,vcp_top,signoff,-266.8,,-870.6,0,1439,10876,RTL 6f8956b; failed detailed route taken on to GDS; whole sign-off FAIL; drc count is the router's
top_exp_band36,vcp_top,global_route,-327.3,-64517,1.7,0,,,36 band edge rows in place of 22; not taken
top_exp_memory_straps,vcp_top,detail_route,,,,0,1620,,SRAM M5 straps at 8.64 um in place of 2.16 um; not taken
top_exp_merge_columns,vcp_top,global_route,-406.0,-139916,,0,,10695,merge selects by lane column one cycle earlier; first overflow 138589 tracks; RTL not taken
top_trial_link,vcp_top,global_route,-311.4,-102322,4.1,0,,10871,link slices without the clk_cfg change; 22 band edge rows; end columns 16.2 um; placed WNS -127.1 ps
top_pass3a_place,vcp_top,detail_place,-1.9,-1.9,,0,,10244,RTL 8c932fe; 22 band edge rows; end columns 16.2 um; outline 443.2 x 184.1 um; ideal clocks; SS
top_pass3a_groute,vcp_top,global_route,-351.7,-151611,3.9,0,,11272,RTL 8c932fe; 202247 tracks of first overflow removed by detours; 17852 hold buffers
top_pass3a,vcp_top,detail_route,,,,0,8005,,RTL 8c932fe; failed detailed route taken on to GDS; sign-off stopped once superseded
top_pass3b_place,vcp_top,detail_place,-30.9,-736,,0,,10227,RTL 8c932fe; 30 band edge rows; end columns 20.6 um; outline 451.9 x 188.5 um; ideal clocks; SS; TOP_THREADS=6
top_pass3b_groute,vcp_top,global_route,-242.0,-74774,28.9,0,,,RTL 8c932fe; 203792 tracks of first overflow removed by detours; 12264 hold buffers
top_pass3b,vcp_top,signoff,-105.8,,-146.0,0,1261,,RTL 8c932fe; failed detailed route taken on to GDS; sign-off without drc; timing audit not finished
top_pass3c_place,vcp_top,detail_place,-27.0,-122,,0,,10232,RTL 8c932fe; flow c1bd947; frozen outline 452.7 x 188.5 um; ideal clocks; SS; TOP_THREADS=6
top_pass3c_groute,vcp_top,global_route,-223.9,-47311,23.7,0,,,RTL 8c932fe; 154898 tracks of first overflow removed by detours; 11421 hold buffers
top_pass3c,vcp_top,signoff,-126.3,,-186.6,0,917,11351,RTL 8c932fe; failed detailed route taken on to GDS; sign-off without drc and the timing audit; FAIL with 14 checks passed
top_pass4a_groute,vcp_top,global_route,-372.9,,,0,,,primitive blocks side by side; vertex blocks facing a 14 um channel; macros against the north edge rows; first overflow 174022 tracks
top_pass4c,vcp_top,detail_route,-370.3,,,0,13175,,vertex block channel 24 um; write master east of the vertex blocks; stopped after five rounds
top_pass4d,vcp_top,detail_route,-226.0,,,0,1347,,primitive blocks side by side against the north edge rows; vertex blocks as pass 3c
top_pass4e,vcp_top,detail_route,-292.5,,,0,991,,pass 3c floorplan; SRAM straps 1.5 um from the pin edge; 335 and 307 violations at the R0 remap copies
top_pass4g,vcp_top,detail_route,-300.6,,,0,642,,R0 macros half an M5 pitch off the grid; 39 and 7 at the remap copies
top_pass4h,vcp_top,detail_route,-174.7,-18359,,0,210,,4g with the primitive blocks side by side
top_pass4k,vcp_top,detail_route,-253.9,,,0,389,,full adder barred in synthesis (taken back); strip grid mended
top_pass4l,vcp_top,detail_route,-391.0,-88553,,0,13,,pin columns between M5 tracks; one scan_clk trunk for the core muxes
top_pass4m_groute,vcp_top,global_route,-283.8,-65335,,0,,,vertex blocks round the write master at the east end; stopped
top_pass4_groute,vcp_top,global_route,-270.8,-42641,,0,,,RTL 8c932fe; flow 504e248; TOP_THREADS=8; SS
top_pass4,vcp_top,detail_route,,,,0,7,,304 then 19 6 18 7 violations over four repair rounds
top_pass4q,vcp_top,detail_route,,,,0,0,,landing pads taken out at the grid stage (42d185a); clock trees 110 to 200 ps later; not kept
top_pass5a,vcp_top,cts,,,,,,,config box; shift repair of every end (4844 buffers); clk_cfg 717 to 742 ps at the tree; stopped
top_pass5_groute,vcp_top,global_route,-164.0,-13936,23.4,0,,,RTL 8c932fe; flow 0fcc584 (rebuilt at 67bb7d4 with the same result); TOP_THREADS=8; SS; first overflow 124617 tracks
top_pass5c_groute,vcp_top,global_route,-260.0,-45800,,0,,,write master and scoreboard east of the vertex blocks; not taken
top_pass5d_groute,vcp_top,global_route,-201.8,-51300,,0,,,divider control registers in the config box; not taken
top_pass6a_groute,vcp_top,global_route,-321.7,-100400,,0,,,more M6 and M7 straps over the band and shift repair of every end (5019 buffers); first overflow 151745; not taken
top_pass5,vcp_top,routed_repair,-8.8,-14.3,3.5,0,0,11352,3434 then 19 7 7 0 router violations; routed repair -69.1 to -8.7 ps; flow final report; hold buffers 9.40%
top_pass5f,vcp_top,routed_repair,-8.7,-14.3,,0,0,,pass 5 with a further repair on the route keeping every gaining round; every round taken back; not taken
top_pass5g,vcp_top,routed_repair,-8.7,-14.3,,0,0,,5f with sizing alone; both rounds gained too little; not taken
top_pass5h,vcp_top,shift_eco,,,,0,0,,shift-hold ECO with targets from the layout timer's worst path per end at 3 ps; 72 hold buffers; three FF ends still under 0 in OpenSTA; not taken
top_pass5i,vcp_top,shift_eco,,,-1.1,0,0,,5h at 6 ps; 121 hold buffers; sign-off shift hold FF -1.08 ps at 3 ends; not taken
top_pass5j,vcp_top,shift_eco,,,,0,0,,5i with full extraction in the ECO sessions; 1849 hold buffers; not taken
top_pass5e,vcp_top,signoff,-11.9,-25.8,2.8,0,0,11369,flow 4a8c697; shift-hold ECO with targets from OpenSTA's worst path per end; 193 hold buffers; sign-off --only slack 41 of 42; hold buffers 9.55%
top_pass5k,vcp_top,retap_eco,0.8,0,,0,0,,pass 5e with the late sink of pb_bvalid moved 81.4 um nearer; sign-off setup -2.4 ps at 4 ends; not taken
top_pass5r,vcp_top,signoff,5.2,0,2.7,0,0,11476,flow 783ebfb; setup ECO (sink moved; two repair rounds at 8 ps) then shift-hold ECO (192 buffers); sign-off slack routing lvs equiv electrical pass; hold buffers 9.46%
top_trial6b,vcp_top,detail_route,-135.1,-10191,,,1,,flow 618dc92 with the rows beside each SRAM cut; TOP_THREADS=7; SS at global route; 1 M4 short at a vertex block's pin face; not taken
top_trial6c,vcp_top,detail_route,-135.1,-10191,,,4,,6b with two repair rounds over the nets within 2 um of a marker; not taken
top_trial6d,vcp_top,routed_repair,-153.6,-17522,24.2,,0,,6c with rows kept 2.16 um from the vertex blocks' pin faces; global route -229.2 ps; first overflow 96206; not taken
top_trial6e,vcp_top,detail_route,-135.1,-10191,,,4,,6c with cells at a marker by a macro edge moved 1.08 um off; 4 markers on M6; not taken
release_1.0_lane,vcp_lane,signoff,19.2,0,5.6,0,0,3725,commit 34d87f9; clean-clone make signoff; SIGNOFF PASS 26 passed
release_1.0_top,vcp_top,signoff,5.2,0,2.7,0,0,11476,commit 34d87f9; clean-clone make signoff; pass 5r rebuilt exactly; SIGNOFF OPEN 27 passed; ir VSS 2.19% open
top_trial6f,vcp_top,global_route,-185.6,-22176,,,,,flow a9387ae with 24 M3 rail jumpers in the grid stage; first overflow 97254; placement moved; stopped
top_trial6g,vcp_top,detail_route,-155.8,-15473,,,341,,first overflow 124612; 6f with the jumpers added at global route on pass 5r's placement; 96 M3 rect-only markers; not taken
top_trial6h,vcp_top,detail_route,-181.1,-16764,,,4,,6g with jumpers as wide as the via's landing pad; 19 12 10 4 markers after the repair rounds; not taken
top_trial6i,vcp_top,final,-25.5,-533,8.6,0,0,,6h with six route repair rounds; route clean after round 5; setup SS -35.2 ps after routed repair and -25.4 ps after the setup ECO; not taken
top_trial6j,vcp_top,threshold_eco,-25.0,-358,16.9,,,,on 6i after the setup ECO: repair_timing -setup -sequence vt_swap -match_cell_footprint; 18 cells swapped; not taken
top_trial6k,vcp_top,threshold_eco,-39.9,-250,-33.9,,,,every LVT and RVT cell of each worst path to SLVT; the script's walk took the clock path ahead of the startpoint too; not taken
top_trial6l,vcp_top,threshold_eco,-25.0,-105,16.9,,,,logic between the registers only; the worst paths were SLVT already; not taken
top_trial6m,vcp_top,threshold_eco,-1.6,-4,-20.3,,,,6l and the registers of those paths; hold at SS -20.3 ps on scan inputs behind launching registers; not taken
top_trial6n,vcp_top,final,8.4,0,5.1,0,0,11297,threshold ECO with the route's 3 ps hold margin (848 cells); whole sign-off: setup SS +5.4 ps and hold SS +0.3 ps (ring_size_value[0] to size_shadow[0]); ir 1.66%; flat reset path 708.5 ps
top_pass6,vcp_top,final,8.4,0,5.1,0,0,11297,flow 30d1f6a: rail jumpers and six route repair rounds (6i) and the threshold ECO with a 10 ps hold guard (857 cells); sign-off --only slack etc: setup SS +5.4 ps and hold +2.8 ps (shift FF)
top_trial7a,vcp_top,global_route,-276.0,-24921,,,,10841,after release 1.1: lane view without reset arcs (false path for setup in the view constraints) and the top bounding the lane reset pins at 680 ps; lane layout unchanged; new top netlist; rst_core_n to lane 4 546 ps at global route; detailed route left 75 markers after six repair rounds; not taken
lane_slvt_clocks,vcp_lane,final,21.5,0,7.9,0,0,3603,SLVT clock cells and balancing (no buffers needed); clk_core 136.5 to 158.3 ps at SS; hold buffers 1.96%; routed utilization 66.98%
top_trial8a,vcp_top,detail_route,-193.4,-16118,,0,1027,10580,SLVT clock cells and balancing; new netlist (43788 cells) against the new lane view; GR setup shown; route left 121 markers and six repair rounds took them to 1027; not taken
top_trial8b,vcp_top,detail_route,,,,0,121,,8a with repair rounds kept only when they lower the count; all six rounds taken back; not taken
top_trial8c,vcp_top,final,-42.4,-212,23.5,0,0,10979,8b with soft keep-outs at the SRAM pin-column ends; route clean before repair; GR setup -164.8 ps; pb_bvalid to burst_count through an inverter 180 um away; not taken
top_pass8,vcp_top,final,0.6,0,8.7,0,0,10985,8c with the retap ECO copying far inverters (42 sinks; 24 inverters); sign-off --only slack etc: setup +5.9 ps; hold +3.1 ps; clock targets met (clk_core 466.2/95.7 ps; clk_cfg 338.5 ps; clk_scN skew up to 66.9 ps)
top_trial9a,vcp_top,detail_route,-131.5,-4766,,0,78,10733,after pass 8: trial 7a's constraints (lane view without reset arcs; top bounds lane reset pins at 680 ps); new netlist (43335 cells); GR setup shown; route left 78 markers at remap copies 1 and 2; repair rounds all taken back; not taken
top_trial9b,vcp_top,final,-32.9,-243,11.3,0,0,,after pass 8: clk_core balanced again on the global routes (195 buffers; window 62.4 to 32.5 ps on the estimate); route clean after one repair round; extracted: top skew 90.4 ps and insertion 486.4 ps; setup SS -32.9 ps (done_read to done_count_entries; scan_out[5] -29.0 ps); not taken
release_1.2_lane,vcp_lane,signoff,25.2,0,5.8,0,0,3603,commit 134099a; clean-clone make signoff; lane of pass 8 with SLVT clock cells; SIGNOFF PASS 27 passed; power 5.58 mW; ir 0.49%; utilization routed 66.98% listed miss
release_1.2_top,vcp_top,signoff,5.9,0,3.1,0,0,10985,commit 134099a; clean-clone make signoff (91 min 52 s); pass 8 rebuilt exactly; SIGNOFF PASS 29 passed; power 131.1 mW; ir VDD 1.63% VSS 1.66%; targets-top pass; flat shift hold -43.8 ps in the layout timer listed miss
flat_opensta_top,vcp_top,flat,9.7,0,1.5,,,,release 1.2 layout rebuilt from becc75b; flat timing in OpenSTA (both netlists and extractions); setup SS +9.7 ps; hold FF func +1.5 ps; shift hold SS +5.6 ps FF +2.3 ps; clk_core skew 95.8 ps insertion 466.0 ps; SRAM leads 21.1 to 66.9 ps SS; scan_clk skew 235.6 ps all registers and 105.5 to 148.7 ps a root's tree at SS with derates (miss against 80)
release_1.2_top_bars,vcp_top,signoff,5.9,0,3.1,0,0,10985,rebuild of release 1.2 from a clean clone of becc75b; signoff run --release -j 6; SIGNOFF PASS 30 passed incl. record; 104 min 47 s
top_pass9_global_route,vcp_top,global_route,-177.0,-11821,35.1,,,,RTL b2da584; allocation queue 12 pending-write queue 16; landing from registers; 47580 cells synthesized; first route overflow 126016 tracks
top_pass9_final,vcp_top,final,12.0,0,8.4,,0,12237,RTL b2da584; detailed route 31 markers handed to the routed repair (0 after it); layout timer SS setup and FF hold
flat_pass9_top,vcp_top,flat,11.9,0,3.3,,,,pass 9 in OpenSTA; clk_core skew 112.8 ps across the levels (miss) insertion 488.1 ps; clk_scN 256.4 to 272.8 ps skew 47.4 to 57.1 ps across the levels at SS with derates; scan_clk 189.2 ps (miss)
rates_b2da584,vcp_top,bench,,,,,,,top bench workload (bench 01a00a4): mesh 0.9945 strip_b1 0.7956 strip_b2 0.4408 list_b1 0.3052 beats_b4 0.9691; core_cycles_per_triangle 1.006 core_cycles_per_attribute_beat 1.011; 8c932fe gave 0.840 0.586 0.302 0.232 0.867
lane_rebuilt_pass9,vcp_lane,signoff,25.2,0,5.8,0,0,3603,lane rebuilt from the committed files; signoff run -j 4 whole: SIGNOFF PASS 28 passed
top_pass10,vcp_top,detail_route,,,,212,300,,RTL 91baac6; 47591 cells; detailed route 472 markers then 300 after six rounds; routed repair (hand-off raised by hand) began at -146.2 ps TNS -3885 ps and left 183; stopped
top_pass10b,vcp_top,global_route,-224.1,-20708,34.2,,298,,RTL 650b44b; 47332 cells; worst ends the remap pending-write queue; detailed route 298 markers after six rounds; stopped at the hand-off limit
rates_650b44b,vcp_top,bench,,,,,,,top bench workload through signoff --only: mesh 0.9945 strip_b1 0.7969 strip_b2 0.4396 list_b1 0.3063 beats_b4 0.9784; of limit 0.9951 1.0008 1.0004 0.9973 0.9993; core_cycles_per_triangle 1.006 core_cycles_per_attribute_beat 1.001
top_pass11,vcp_top,detail_route,-126.3,-9244,26.6,,307,,RTL ba4df86; floorplan of pass 9; 47781 cells; markers at the vertex block pin faces and over both vertex block macros (M6); stopped
top_pass12,vcp_top,detail_route,-446.2,-17110,37.9,,144,,vertex blocks face each other across the write column; attr_valid into the port-activity register -444 ps; markers at remap copies 1 and 2; stopped
top_pass13,vcp_top,detail_route,-125.6,-9727,3.6,,488,,RTL a2ff740 (port activity at both ends); 48658 cells; M6 shorts across the first vertex block; stopped
top_pass13b,vcp_top,detail_route,-232.2,,,,464,,trial: soft keep-out doubling the halo on each pin face; 464 markers after two rounds; stopped
top_pass13_derate,vcp_top,final,15.0,0,7.5,,0,12653,pass 13 from stage 12 with M6 derated 20% over the SRAMs; detailed route 16 then 0 markers; hold buffers 9.91%; clk_core tree 347.9 to 659.8 ps SS; not signed off
top_pass14,vcp_top,detail_route,-145.7,-22179,34.5,,0,,SRAM clock branches below the root buffer; detailed route clean; stopped before the ECOs
top_pass15,vcp_top,signoff,7.4,0,2.9,,0,12636,RTL 8a2808a commit c301e37; 48524 cells; signoff run -j 6 --record whole: SIGNOFF FAIL 23 passed; real misses electrical slew at two SRAM clock buffers and clocks slew at the divider (TT) and the list and B=4 rate goals
rates_8a2808a,vcp_top,bench,,,,,,,top bench workload in the whole sign-off of pass 15: mesh 1.0000 strip_b1 0.7969 strip_b2 0.4427 list_b1 0.3063 beats_b4 0.9784; of limit 1.0006 1.0008 1.0004 0.9973 0.9993; core_cycles_per_triangle 1.000 core_cycles_per_attribute_beat 1.001
top_pass16,vcp_top,final,-36.4,,33.0,,0,11911,RTL 8a2808a; tree without mux copies and root cells held (f3bc774); GR -193.4 ps; threshold ECO +9.2 ps; shift ECO 16 hold buffers at FF on configuration copies; targets clk_core skew 91.3 ps clk_cfg 363.6 ps; flat clk_core 91.4 ps across levels scan_clk 287.8 ps; not signed off
top_pass16b,vcp_top,vt_eco,,,,,,,pass 16 with overshooting scan padding taken back; stopped at the threshold ECO for the RTL change
top_pass17,vcp_top,final,-30.2,-30.2,26.4,,1,12077,RTL ddba61b; divider registers in the config box; clk_cfg scan entry 65 ps later; GR -230.2 ps; input clock gate enable -47.7 ps after the threshold ECO; flat clk_core 106.8 ps across levels scan_clk 225.2 ps; not signed off
top_pass18,vcp_top,final,12.2,0,35.0,,0,12091,RTL ddba61b commit 39aed3a; input acceptance gate copied west; GR -218.8 ps; routed repair +11.2 ps; threshold ECO 29 cells; targets clk_core skew 87.3 ps clk_cfg 335.6 ps hold buffers 4.90%; flat clk_core 94.6 ps across levels SRAM lead 20.8 to 66.5 ps scan_clk 208.3 ps
rates_ddba61b,vcp_top,bench,,,,,,,top bench workload in Verilator on ddba61b: mesh 1.0000 strip_b1 0.7969 strip_b2 0.4427 list_b1 0.3074 beats_b4 0.9794; of limit 1.0006 1.0008 1.0004 1.0009 1.0002; core_cycles_per_triangle 1.000 core_cycles_per_attribute_beat 1.000
top_pass19,vcp_top,signoff,12.9,0,2.7,,0,12091,RTL ddba61b commit 9a3f913; pass 18 with the copied gate's net named apart; signoff run --record -j 6 whole: SIGNOFF PASS 29 passed; IR 1.64% VDD 1.67% VSS; power 137.34 mW; lane whole run SIGNOFF PASS 27 beside it
top_pass19_repeat,vcp_top,signoff,12.9,0,2.7,,0,12091,commit 5a5663c (bench with the protocol run's AXI4-Lite requests ahead; RTL constraints and flow of 9a3f913); both levels rebuilt from an empty build folder; final layout timer +12.2/+35.0 ps; signoff run --record -j 6 whole: SIGNOFF PASS 29 passed; every recorded figure equal to top_pass19; lane whole run SIGNOFF PASS 27 with the same GDS
rates_ae3495e,vcp_top,bench,,,,,,,top bench workload in Verilator on ae3495e with IDLE_LIMIT 0 and 0x100: mesh 1.0000 strip_b1 0.7969 strip_b2 0.4427 list_b1 0.3074 beats_b4 0.9794 at both; of limit at 0x100 1.0006 1.0008 1.0004 1.0009 1.0003; on 57fc906 beats_b4 at 0x100 0.9912 with 31 idle write cycles
top_pass20,vcp_top,final,-105.3,,,,0,,RTL 7046aed commit a302b6f; first layout of the burst-by-burst vertex blocks; threshold ECO -105.2 ps; not kept
top_pass21,vcp_top,signoff,2.2,0,3.9,,0,12122,RTL ae3495e commit 4a3444a; signoff run --record -j 6 whole: SIGNOFF PASS 29 passed; IR 1.64% VDD 1.67% VSS; power 136.67 mW; final layout timer +4.2 ps; clk_core skew 102.6 ps top and 111.7 ps flat and scan_clk 229.3 ps: misses; lane whole run SIGNOFF PASS 27 beside it
top_pass22,vcp_top,final,10.4,0,3.1,,0,12251,pass 21 with clk_core balanced again on the global route (220 buffers; not committed); clk_core skew 109.4 ps top and 110.2 ps flat; scan_clk 208.8 ps; not kept
