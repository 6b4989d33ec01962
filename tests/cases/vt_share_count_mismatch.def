VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN count_mismatch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_and NAND2x1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_buf1 BUFx4_ASAP7_75t_SL
      + PLACED ( 3000 0 ) N ;
    - u_reg SDFHx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - u_inv INVx2_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
    - u_ram fakeram7_64x256 + FIXED ( 6000 0 ) N ;
END COMPONENTS
END DESIGN
