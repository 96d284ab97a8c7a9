VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 48600 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - u_core.head_reg SDFHx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_core.tail_reg SDFHx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_core.last_reg SDFHx2_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - u_core.mix NAND2x1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - u_core.keep_buf BUFx2_ASAP7_75t_R + PLACED ( 8640 1350 ) FS ;
    - u_store.u_macro fakeram_256x64 + FIXED ( 21600 4320 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2160 1620 ) N ;
    - eco_hold_1_0 BUFx2_ASAP7_75t_R + PLACED ( 3780 1620 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7560 1620 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 12960 1620 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2700 1890 ) FS ;
    - rebuffer1 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 1890 ) FS ;
    - rebuffer2 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4860 1890 ) FS ;
    - rebuffer3 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 16200 1890 ) FS ;
    - rebuffer4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8100 1890 ) FS ;
    - output1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 14040 1350 ) FS ;
    - clock_tap_core_delay1 BUFx4_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - clock_tap_core_delay2 BUFx4_ASAP7_75t_R + PLACED ( 1620 1890 ) FS ;
    - clock_tap_core BUFx4_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING
      + PLACED ( 6480 1620 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1620 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2160 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2700 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3240 ) N ;
    - out_data + NET out_data + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14040 42 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12960 42 ) N ;
END PINS
NETS 23 ;
    - clk ( PIN clk ) ( clock_tap_core_delay1 A ) + USE CLOCK ;
    - clock_delay_1 ( clock_tap_core_delay1 Y ) ( clock_tap_core_delay2 A ) + USE CLOCK ;
    - clock_delay_2 ( clock_tap_core_delay2 Y ) ( clock_tap_core A ) + USE CLOCK ;
    - clock_tap_core_out ( clock_tap_core Y ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_leaf ( clkbuf_0_clk Y ) ( u_core.head_reg CLK ) ( u_core.tail_reg CLK )
      ( u_core.last_reg CLK ) ( u_store.u_macro clk ) + USE CLOCK
      + ROUTED M2 ( 6540 1755 ) ( 1140 * )
      NEW M2 ( 6540 1755 ) ( 9780 * )
      NEW M3 ( 9780 1755 ) ( * 4400 ) ;
    - scan_in ( PIN scan_in ) ( u_core.head_reg SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core.head_reg SE ) ( rebuffer4 A ) + USE SIGNAL ;
    - scan_en_east ( rebuffer4 Y ) ( u_core.tail_reg SE ) ( u_core.last_reg SE ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_core.head_reg D ) ( u_core.mix B ) ( rebuffer3 A ) + USE SIGNAL ;
    - head_q ( u_core.head_reg QN ) ( hold1 A ) ( hold5 A ) + USE SIGNAL ;
    - hold_mid ( hold1 Y ) ( eco_hold_1_0 A ) + USE SIGNAL ;
    - si_hop ( eco_hold_1_0 Y ) ( u_core.tail_reg SI ) + USE SIGNAL
      + ROUTED M2 ( 3840 1755 ) ( 5460 * ) ;
    - mix_a ( hold5 Y ) ( u_core.mix A ) + USE SIGNAL ;
    - mix_out ( u_core.mix Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - pair_mid ( rebuffer1 Y ) ( rebuffer2 A ) + USE SIGNAL ;
    - tail_d ( rebuffer2 Y ) ( u_core.tail_reg D ) + USE SIGNAL ;
    - tail_q ( u_core.tail_reg QN ) ( hold3 A ) ( output1 A ) ( u_core.keep_buf A ) ( u_core.last_reg SI ) + USE SIGNAL ;
    - addr0 ( hold3 Y ) ( u_store.u_macro addr_in[0] ) + USE SIGNAL ;
    - out_data ( output1 Y ) ( PIN out_data ) + USE SIGNAL ;
    - keep_out ( u_core.keep_buf Y ) ( u_core.last_reg D ) + USE SIGNAL ;
    - last_q ( u_core.last_reg QN ) ( hold4 A ) + USE SIGNAL ;
    - scan_out ( hold4 Y ) ( PIN scan_out ) ( u_store.u_macro addr_in[1] ) + USE SIGNAL ;
    - data_n ( rebuffer3 Y ) ( u_store.u_macro ce_in ) + USE SIGNAL ;
END NETS
END DESIGN
