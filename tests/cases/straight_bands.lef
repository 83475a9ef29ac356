VERSION 5.8 ;
MACRO straight_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
  OBS
    LAYER M6 ;
      RECT 0 0 20 2 ;
      RECT 0 8 20 10 ;
  END
END straight_block
END LIBRARY
