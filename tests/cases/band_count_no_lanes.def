# Band count case: no lanes
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 532656 149850 ) ;
COMPONENTS 2 ;
    - west_buffer BUFx2_ASAP7_75t_R + PLACED ( 50004 1080 ) N ;
    - east_buffer BUFx2_ASAP7_75t_R + PLACED ( 400002 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - across ( west_buffer Y ) ( east_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
