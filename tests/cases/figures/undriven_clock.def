VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN undriven_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - held_flop SDFHx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2700 ) N ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( clock_buffer A ) + USE CLOCK ;
    - floating_clock ( held_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
