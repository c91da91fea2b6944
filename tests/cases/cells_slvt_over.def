VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 12 ;
    - tap_left TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - tap_right TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 19000 0 ) FN ;
    - u_ram fakeram_32x46 + FIXED ( 2000 2000 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 1500 0 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_nand_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2500 0 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L
      + PLACED ( 4000 0 ) N ;
    - u_fast_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 6000 0 ) N ;
    - u_fast_1 INVx2_ASAP7_75t_SL + PLACED ( 6500 0 ) N ;
    - u_fast_2 BUFx4_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;
END COMPONENTS
END DESIGN
