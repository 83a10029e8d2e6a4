# Band count case: lanes without a supply grid
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 532656 149850 ) ;
COMPONENTS 4 ;
    - u_lane0 hte_lane + FIXED ( 99360 29970 ) N ;
    - u_lane1 hte_lane + FIXED ( 315792 29970 ) N ;
    - west_buffer BUFx2_ASAP7_75t_R + PLACED ( 50004 1080 ) N ;
    - east_buffer BUFx2_ASAP7_75t_R + PLACED ( 400002 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - across ( west_buffer Y ) ( east_buffer A ) + USE SIGNAL ;
    - write ( east_buffer Y ) ( u_lane1 wr_valid ) + USE SIGNAL ;
END NETS
END DESIGN
