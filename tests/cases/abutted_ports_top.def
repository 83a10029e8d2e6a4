VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN demo_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 10000 ) ;
COMPONENTS 2 ;
    - u_lane0 hte_lane + FIXED ( 1000 2000 ) N ;
    - top_buffer BUFx2_ASAP7_75t_R + PLACED ( 500 270 ) N ;
END COMPONENTS
PINS 3 ;
    - req0_ready + NET req0_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8008 9958 ) N ;
    - res0_in + NET res0_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3016 2042 ) N ;
    - other_in + NET other_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 500 ) N ;
END PINS
NETS 3 ;
    - req0_ready ( PIN req0_ready ) ( u_lane0 north_out ) + USE SIGNAL ;
    - res0_in ( PIN res0_in ) ( u_lane0 south_in ) + USE SIGNAL ;
    - other_in ( PIN other_in ) ( top_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
