# bank 1 moved 4 um east, so its west channel is 14 um wide
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN visalia_cq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 507168 204000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 9352 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 202500 FS DO 9352 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_bank0 home_bank + FIXED ( 76128 1104 ) N ;
- u_bank1 home_bank + FIXED ( 190096 1104 ) N ;
- u_bank2 home_bank + FIXED ( 296112 1104 ) N ;
- u_bank3 home_bank + FIXED ( 406080 1104 ) N ;
- u_post post_engine + FIXED ( 1104 111552 ) N ;
END COMPONENTS
PINS 3 ;
- chi_rxreq_flitv + NET chi_rxreq_flitv + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 50000 ) E ;
- post0_valid + NET post0_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 21104 204000 ) S ;
- ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 0 ) N ;
END PINS
NETS 3 ;
- chi_rxreq_flitv ( PIN chi_rxreq_flitv ) ;
- post0_valid ( PIN post0_valid ) ( u_post post0_valid ) ;
- ahb_hsel ( PIN ahb_hsel ) ;
END NETS
END DESIGN
