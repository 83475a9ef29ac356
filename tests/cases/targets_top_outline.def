# die 560 x 204 um (2.75:1), bank 1 moved 4 um east so that its west channel is 14 um wide,
# and the only standard cell is a hold buffer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN visalia_cq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 560000 204000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 9352 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 202500 FS DO 9352 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_bank0 home_bank + FIXED ( 76128 1104 ) N ;
- u_bank1 home_bank + FIXED ( 190096 1104 ) N ;
- u_bank2 home_bank + FIXED ( 296112 1104 ) N ;
- u_bank3 home_bank + FIXED ( 406080 1104 ) N ;
- u_post post_engine + FIXED ( 1104 111552 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 30024 1080 ) N ;
END COMPONENTS
PINS 1 ;
- chi_rxreq_flitv + NET chi_rxreq_flitv + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 50000 ) E ;
END PINS
NETS 1 ;
- chi_rxreq_flitv ( PIN chi_rxreq_flitv ) ( hold1 A ) ;
END NETS
END DESIGN
