# ============================================================================
# lane.def  Misplaced lane for the floorplan check to refuse
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vcp_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110160 32940 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- first_flop SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- second_flop SDFHx1_ASAP7_75t_R + PLACED ( 50000 1350 ) FS ;
- stray_flop SDFHx1_ASAP7_75t_R + PLACED ( 108000 31000 ) N ;
- u_lockup_core.u_latch DLLx1_ASAP7_75t_R + PLACED ( 60000 1620 ) N ;
END COMPONENTS
PINS 6 ;
- vtx_valid + NET vtx_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 20004 96 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 30012 32844 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -96 -16 ) ( 96 16 ) + FIXED ( 110064 16016 ) N ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 40020 96 ) N ;
- scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 40980 96 ) N ;
- clk_sc + NET clk_sc + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 50004 32844 ) N ;
END PINS
NETS 6 ;
- vtx_valid ( PIN vtx_valid ) ;
- clk_core ( PIN clk_core ) ( first_flop CLK ) ( second_flop CLK ) ( stray_flop CLK ) ( u_lockup_core.u_latch CLK ) ;
- clk_sc ( PIN clk_sc ) ;
- scan_en ( PIN scan_en ) ( first_flop SE ) ( second_flop SE ) ( stray_flop SE ) ;
- scan_in ( PIN scan_in ) ( first_flop SI ) ;
- chain_0 ( first_flop QN ) ( second_flop SI ) ;
- chain_1 ( second_flop QN ) ( u_lockup_core.u_latch D ) ;
- scan_out ( PIN scan_out ) ( u_lockup_core.u_latch Q ) ;
END NETS
END DESIGN
