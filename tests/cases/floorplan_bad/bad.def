VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ufr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 80000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 900 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 1666 STEP 48 LAYER M4 ;
TRACKS X 12 DO 1250 STEP 48 LAYER M4 ;
COMPONENTS 4 ;
- u_count fakeram_256x64 + PLACED ( 25000 30030 ) FS ;
- u_flop_a SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) FS ;
- u_flop_b SDFLx1_ASAP7_75t_L + PLACED ( 5400 2160 ) FS ;
- u_flop_c DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 2160 ) FS ;
END COMPONENTS
PINS 9 ;
- clk_core_i + NET clk_core_i + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 30012 0 ) N ;
- lane0_clk_i + NET lane0_clk_i + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -100 -12 ) ( 0 12 ) + FIXED ( 60000 50004 ) N ;
- lane0_data_i[0] + NET lane0_data_i[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 100 12 ) + FIXED ( 0 60012 ) N ;
- scan_en_i + NET scan_en_i + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -100 ) ( 12 0 ) + FIXED ( 20012 80000 ) N ;
- scan_in_i[0] + NET scan_in_i[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 10012 0 ) N ;
- scan_out_o[0] + NET scan_out_o[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + FIXED ( 12012 0 ) N ;
- pb_valid_o + NET pb_valid_o + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M8 ( -20 -100 ) ( 20 0 ) + FIXED ( 40000 80000 ) N ;
- test_i + NET test_i + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 100 12 ) + FIXED ( 0 20004 ) N ;
- rst_lane0_ni + NET rst_lane0_ni + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 100 12 ) + FIXED ( 0 62004 ) N ;
END PINS
NETS 9 ;
- clk_core_i ( PIN clk_core_i ) ( u_flop_a CLK ) ( u_flop_c CLK ) + USE SIGNAL ;
- lane0_clk_i ( PIN lane0_clk_i ) ( u_flop_b CLK ) + USE SIGNAL ;
- lane0_data_i[0] ( PIN lane0_data_i[0] ) ( u_flop_c D ) + USE SIGNAL ;
- rst_lane0_ni ( PIN rst_lane0_ni ) ( u_flop_b D ) + USE SIGNAL ;
- scan_en_i ( PIN scan_en_i ) ( u_flop_a SE ) + USE SIGNAL ;
- scan_in_i[0] ( PIN scan_in_i[0] ) ( u_flop_a SI ) + USE SIGNAL ;
- chain_0 ( u_flop_a QN ) ( u_flop_b SI ) + USE SIGNAL ;
- scan_out_o[0] ( PIN scan_out_o[0] ) ( u_flop_b QN ) + USE SIGNAL ;
- pb_valid_o ( PIN pb_valid_o ) ( u_flop_c QN ) + USE SIGNAL ;
END NETS
END DESIGN
