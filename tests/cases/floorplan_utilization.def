# bank holding only its macros
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN home_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 190000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1811 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 188460 FS DO 1811 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- u_line_0.u_macro fakeram_256x128 + FIXED ( 56376 1104 ) N ;
- u_line_1.u_macro fakeram_256x128 + FIXED ( 56376 104256 ) N ;
- u_line_2.u_macro fakeram_256x128 + FIXED ( 82134 1104 ) N ;
- u_line_3.u_macro fakeram_256x128 + FIXED ( 82134 104256 ) N ;
- u_sharer_0.u_macro fakeregfile_128x64 + FIXED ( 33966 1104 ) N ;
- u_sharer_1.u_macro fakeregfile_128x64 + FIXED ( 33966 49152 ) N ;
- u_parked.u_macro fakeregfile_64x64 + FIXED ( 33966 97200 ) N ;
- u_pending_0.u_macro fakeregfile_32x46 + FIXED ( 36288 139872 ) N ;
- u_pending_1.u_macro fakeregfile_32x46 + FIXED ( 36288 171216 ) N ;
END COMPONENTS
PINS 2 ;
- ret_data[0] + NET ret_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 60000 ) E ;
- wr_data[0] + NET wr_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20000 190000 ) S ;
END PINS
BLOCKAGES 6 ;
- LAYER M6 RECT ( 0 10553 ) ( 100000 21113 ) ;
- LAYER M6 RECT ( 0 42220 ) ( 100000 52780 ) ;
- LAYER M6 RECT ( 0 73886 ) ( 100000 84446 ) ;
- LAYER M6 RECT ( 0 105553 ) ( 100000 116113 ) ;
- LAYER M6 RECT ( 0 137220 ) ( 100000 147780 ) ;
- LAYER M6 RECT ( 0 168886 ) ( 100000 179446 ) ;
END BLOCKAGES
NETS 2 ;
- ret_data[0] ( PIN ret_data[0] ) ;
- wr_data[0] ( PIN wr_data[0] ) ;
END NETS
END DESIGN
