VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1365000 350000 ) ;
ROW HEAD_0 asap7sc7p5t 972 810 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_1 asap7sc7p5t 972 17010 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_2 asap7sc7p5t 972 33210 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_3 asap7sc7p5t 972 49410 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_4 asap7sc7p5t 972 65610 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_5 asap7sc7p5t 972 81810 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_6 asap7sc7p5t 972 98010 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_7 asap7sc7p5t 972 114210 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_8 asap7sc7p5t 972 130410 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_9 asap7sc7p5t 972 146610 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_10 asap7sc7p5t 972 162810 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_11 asap7sc7p5t 972 179010 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_12 asap7sc7p5t 972 195210 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_13 asap7sc7p5t 972 211410 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_14 asap7sc7p5t 972 227610 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_15 asap7sc7p5t 972 243810 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_16 asap7sc7p5t 972 260010 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_17 asap7sc7p5t 972 276210 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_18 asap7sc7p5t 972 292410 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_19 asap7sc7p5t 972 308610 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_20 asap7sc7p5t 972 324810 N DO 740 BY 1 STEP 54 0 ;
ROW HEAD_21 asap7sc7p5t 972 341010 N DO 740 BY 1 STEP 54 0 ;
ROW SPINE_0 asap7sc7p5t 51000 160380 N DO 24000 BY 1 STEP 54 0 ;
ROW SPINE_1 asap7sc7p5t 51000 189270 FS DO 24000 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - g_lane[0].u_lane ipt_lane + FIXED ( 51000 189810 ) N ;
    - g_lane[1].u_lane ipt_lane + FIXED ( 51000 810 ) FS ;
    - g_lane[2].u_lane ipt_lane + FIXED ( 379000 189810 ) N ;
    - g_lane[3].u_lane ipt_lane + FIXED ( 379000 810 ) FS ;
    - g_lane[4].u_lane ipt_lane + FIXED ( 717000 189810 ) N ;
    - g_lane[5].u_lane ipt_lane + FIXED ( 717000 810 ) FS ;
    - g_lane[6].u_lane ipt_lane + FIXED ( 1045000 189810 ) N ;
    - g_lane[7].u_lane ipt_lane + FIXED ( 1045000 810 ) FS ;
    - u_head_a INVx1_ASAP7_75t_SL + PLACED ( 2000 810 ) N ;
    - u_head_b BUFx2_ASAP7_75t_R + PLACED ( 4000 810 ) N ;
END COMPONENTS
END DESIGN
