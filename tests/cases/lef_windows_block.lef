VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO demo_block
  FOREIGN demo_block 0 0 ;
  CLASS BLOCK ;
  SIZE 10.0 BY 8.0 ;
  PIN south_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.004 0 2.028 0.084 ;
    END
  END south_in
  PIN north_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.996 7.916 7.02 8.0 ;
    END
  END north_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 4.0 10.0 4.288 ;
    END
  END VDD
  OBS
    LAYER M4 ;
     RECT  0 -0.023 10.0 8.023 ;
    LAYER M5 ;
     RECT  0 -0.023 10.0 8.023 ;
    LAYER M6 ;
     RECT  0 -0.023 10.0 8.023 ;
  END
END demo_block

END LIBRARY
