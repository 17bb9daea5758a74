VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipt_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 262000 132000 ) ;
ROW ROW_0 asap7sc7p5t 1188 1080 FS DO 4807 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1188 130410 N DO 4807 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_soft.g_ram\[0\].u_macro fakeram_256x128 + FIXED ( 1188 46656 ) FN ;
    - u_soft.g_ram\[1\].u_macro fakeram_256x128 + FIXED ( 36342 46656 ) N ;
    - u_state.g_ram\[0\].u_macro fakeram_256x128 + FIXED ( 53082 46656 ) FN ;
    - u_soft.g_ram\[2\].u_macro fakeram_256x128 + FIXED ( 88236 46656 ) N ;
    - u_state.g_ram\[1\].u_macro fakeram_256x128 + FIXED ( 104976 46656 ) FN ;
    - u_state.g_ram\[2\].u_macro fakeram_256x128 + FIXED ( 140130 46656 ) N ;
    - u_state.g_ram\[3\].u_macro fakeram_256x128 + FIXED ( 156870 46656 ) N ;
    - u_soft.g_ram\[3\].u_macro fakeram_256x128 + FIXED ( 192024 46656 ) N ;
    - u_soft.g_ram\[4\].u_macro fakeram_256x128 + FIXED ( 208764 46656 ) FN ;
    - u_soft.g_ram\[5\].u_macro fakeram_256x128 + FIXED ( 243918 40000 ) N ;
    - chain_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 100008 1080 ) FS ;
    - chain_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 110016 1080 ) FS ;
    - chain_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 18036 46710 ) N ;
    - chain_buffer BUFx2_ASAP7_75t_R + PLACED ( 120024 1080 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 100020 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 0 ) ( 16 84 ) + PLACED ( 150016 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 160020 132000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 170004 0 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( chain_flop_0 CLK ) ( chain_flop_1 CLK ) ( chain_flop_2 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop_0 SI ) + USE SIGNAL ;
    - link_0 ( chain_flop_0 QN ) ( chain_flop_1 SI ) + USE SIGNAL ;
    - link_1 ( chain_flop_1 QN ) ( chain_flop_2 SI ) + USE SIGNAL ;
    - link_2 ( chain_flop_2 QN ) ( chain_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
