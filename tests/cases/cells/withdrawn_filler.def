# Placed design with a half-site filler, which the withdrawn-cell count must reject
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN withdrawn_filler ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
COMPONENTS 3 ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_fill FILLERxp5_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - u_tap TAPCELL_WITH_FILLER_ASAP7_75t_R + PLACED ( 486 0 ) N ;
END COMPONENTS
END DESIGN
