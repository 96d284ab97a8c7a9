VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 2 ;
    - u_core.head_reg SDFHx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5400 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2700 ) N ;
END PINS
NETS 2 ;
    - data_in ( PIN data_in ) ( hold1 A ) + USE SIGNAL ;
    - held ( hold1 Y ) ( u_core.head_reg D + USE SIGNAL ;
END NETS
END DESIGN
