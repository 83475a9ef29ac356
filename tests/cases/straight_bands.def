VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
COMPONENTS 1 ;
    - u_b0 straight_block + FIXED ( 10000 0 ) N ;
END COMPONENTS
NETS 8 ;
    - n_straight + USE SIGNAL
      + ROUTED M6 ( 5000 3216 ) ( 35000 * ) ;
    - n_swap_a + USE SIGNAL
      + ROUTED M6 ( 5000 3472 ) ( 20000 * )
      NEW M6 ( 20000 3728 ) ( 35000 * )
      NEW M7 ( 20000 3472 ) ( * 3728 )
      NEW M6 ( 20000 3472 ) VIA67
      NEW M6 ( 20000 3728 ) VIA67 ;
    - n_swap_b + USE SIGNAL
      + ROUTED M6 ( 5000 3728 ) ( 20000 * )
      NEW M6 ( 20000 3472 ) ( 35000 * )
      NEW M7 ( 20000 3728 ) ( * 3472 )
      NEW M6 ( 20000 3728 ) VIA67
      NEW M6 ( 20000 3472 ) VIA67 ;
    - n_one + USE SIGNAL
      + ROUTED M6 ( 5000 3984 ) ( 20000 * )
      NEW M6 ( 20000 4048 ) ( 35000 * )
      NEW M7 ( 20000 3984 ) ( * 4048 )
      NEW M6 ( 20000 3984 ) VIA67
      NEW M6 ( 20000 4048 ) VIA67 ;
    - n_left + USE SIGNAL
      + ROUTED M6 ( 5000 4432 ) ( 35000 * ) ;
    - n_hot + USE SIGNAL
      + ROUTED M6 ( 5000 4496 ) ( 35000 * ) ;
    - n_right + USE SIGNAL
      + ROUTED M6 ( 5000 4560 ) ( 35000 * ) ;
    - clk_pass + USE CLOCK
      + ROUTED M6 ( 5000 5136 ) ( 35000 * ) ;
END NETS
END DESIGN
