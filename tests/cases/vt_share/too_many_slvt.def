VERSION 5.8 ;
DESIGN ipt_lane ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u_a NAND2x1_ASAP7_75t_SL + PLACED ( 1000 1000 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 2000 1000 ) N ;
    - u_c DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - u_d BUFx2_ASAP7_75t_SL + PLACED ( 4000 1000 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
END COMPONENTS
END DESIGN
