VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipt_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 3000 ) ;
ROW ROW_0 asap7sc7p5t 1080 270 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 540 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 810 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1080 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
    - u_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - u_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2180 270 ) N ;
    - u_flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3280 270 ) N ;
    - u_flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4380 270 ) N ;
    - u_flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 5480 270 ) N ;
    - u_flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 6580 270 ) N ;
    - u_flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 7680 270 ) N ;
    - u_flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 8780 270 ) N ;
    - u_flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 9880 270 ) N ;
    - u_flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_flop_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 2180 540 ) N ;
    - u_flop_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 3280 540 ) N ;
    - u_flop_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 4380 540 ) N ;
    - u_flop_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 5480 540 ) N ;
    - u_flop_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 6580 540 ) N ;
    - u_flop_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 7680 540 ) N ;
    - u_flop_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 8780 540 ) N ;
    - u_flop_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 9880 540 ) N ;
    - u_flop_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 810 ) N ;
    - u_flop_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 2180 810 ) N ;
    - u_flop_20 DFFHQNx1_ASAP7_75t_R + PLACED ( 3280 810 ) N ;
    - u_flop_21 DFFHQNx1_ASAP7_75t_R + PLACED ( 4380 810 ) N ;
    - u_flop_22 DFFHQNx1_ASAP7_75t_R + PLACED ( 5480 810 ) N ;
    - u_flop_23 DFFHQNx1_ASAP7_75t_R + PLACED ( 6580 810 ) N ;
    - u_flop_24 DFFHQNx1_ASAP7_75t_R + PLACED ( 7680 810 ) N ;
    - u_flop_25 DFFHQNx1_ASAP7_75t_R + PLACED ( 8780 810 ) N ;
    - u_flop_26 DFFHQNx1_ASAP7_75t_R + PLACED ( 9880 810 ) N ;
END COMPONENTS
END DESIGN
