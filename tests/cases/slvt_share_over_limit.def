# Bad case for the SLVT share: 2 of 7 logic cells are SLVT (28.6%, over the
# 28% limit). The three taps would bring it under the limit if they counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_nand NAND2x1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_fast_buf BUFx4_ASAP7_75t_SL + PLACED ( 6000 1080 ) N ;
    - u_fast_inv INVx2_ASAP7_75t_SL + PLACED ( 7000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 2160 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 0 3240 ) N ;
END COMPONENTS
END DESIGN
