VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO home_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 190 ;
  PIN ret_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 20 0.2 20.024 ;
    END
  END ret_valid
  OBS
    LAYER M5 ;
      RECT 0.5 0 100 190 ;
  END
END home_bank

MACRO post_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 65 BY 91 ;
  PIN post0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20 90.8 20.024 91 ;
    END
  END post0_valid
  OBS
    LAYER M4 ;
      RECT 0 0 65 90.5 ;
  END
END post_engine

END LIBRARY
