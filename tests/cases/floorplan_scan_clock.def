# stitched chain with a flop of another clock
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN home_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 190000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1811 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 188460 FS DO 1811 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
- u_line_0.u_macro fakeram_256x128 + FIXED ( 56376 1104 ) N ;
- u_line_1.u_macro fakeram_256x128 + FIXED ( 56376 104256 ) N ;
- u_line_2.u_macro fakeram_256x128 + FIXED ( 82134 1104 ) N ;
- u_line_3.u_macro fakeram_256x128 + FIXED ( 82134 104256 ) N ;
- u_sharer_0.u_macro fakeregfile_128x64 + FIXED ( 33966 1104 ) N ;
- u_sharer_1.u_macro fakeregfile_128x64 + FIXED ( 33966 49152 ) N ;
- u_parked.u_macro fakeregfile_64x64 + FIXED ( 33966 97200 ) N ;
- u_pending_0.u_macro fakeregfile_32x46 + FIXED ( 36288 139872 ) N ;
- u_pending_1.u_macro fakeregfile_32x46 + FIXED ( 36288 171216 ) N ;
- r_first SDFHx1_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
- r_second SDFHx1_ASAP7_75t_R + PLACED ( 12000 20000 ) N ;
- r_third SDFHx1_ASAP7_75t_R + PLACED ( 14000 20000 ) N ;
- clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 8000 22160 ) N ;
- clock_gate ICGx1_ASAP7_75t_R + PLACED ( 10000 22160 ) N ;
- other_buffer BUFx2_ASAP7_75t_R + PLACED ( 14000 22160 ) N ;
- data_inverter INVx1_ASAP7_75t_R + PLACED ( 11000 20000 ) N ;
- chain_buffer BUFx2_ASAP7_75t_R + PLACED ( 13000 20000 ) N ;
END COMPONENTS
PINS 5 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 30000 ) E ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 31000 ) E ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 32000 ) E ;
- hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 33000 ) E ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 34000 ) E ;
END PINS
BLOCKAGES 6 ;
- LAYER M6 RECT ( 0 10553 ) ( 100000 21113 ) ;
- LAYER M6 RECT ( 0 42220 ) ( 100000 52780 ) ;
- LAYER M6 RECT ( 0 73886 ) ( 100000 84446 ) ;
- LAYER M6 RECT ( 0 105553 ) ( 100000 116113 ) ;
- LAYER M6 RECT ( 0 137220 ) ( 100000 147780 ) ;
- LAYER M6 RECT ( 0 168886 ) ( 100000 179446 ) ;
END BLOCKAGES
NETS 12 ;
- scan_in[0] ( PIN scan_in[0] ) ( r_first SI ) ;
- chain_1 ( r_first QN ) ( r_second SI ) ( data_inverter A ) ;
- data_1 ( data_inverter Y ) ( r_third D ) ;
- chain_2 ( r_second QN ) ( chain_buffer A ) ;
- chain_3 ( chain_buffer Y ) ( r_third SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( r_third QN ) ;
- core_clk ( PIN core_clk ) ( clock_buffer A ) ;
- clock_leaf ( clock_buffer Y ) ( r_first CLK ) ( clock_gate CLK ) ;
- gated_clock ( clock_gate GCLK ) ( r_second CLK ) ;
- hclk ( PIN hclk ) ( other_buffer A ) ;
- other_leaf ( other_buffer Y ) ( r_third CLK ) ;
- scan_en ( PIN scan_en ) ( r_first SE ) ( r_second SE ) ( r_third SE ) ( clock_gate SE ) ;
END NETS
END DESIGN
