VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tlb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 164000 114210 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 N DO 2997 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 2430 FS DO 2997 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 2700 N DO 2997 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - g_bank\[0\].u_bank.u_macro fakeram_256x128 + FIXED ( 1080 2160 ) N ;
    - g_bank\[1\].u_bank.u_macro fakeram_256x128 + FIXED ( 40000 2160 ) N ;
    - g_bank\[2\].u_bank.u_macro fakeram_256x128 + FIXED ( 100000 2160 ) N ;
    - g_bank\[3\].u_bank.u_macro fakeram_256x128 + FIXED ( 140000 2160 ) N ;
    - u_spill.u_macro fakeram7_64x256 + FIXED ( 60000 60000 ) FS ;
    - u_queue.head_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 80000 100000 ) N ;
    - u_input.lane_valid_q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 82000 100000 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -80000 -144 ) ( 80000 144 )
        + LAYER M6 ( -80000 -5544 ) ( 80000 -5256 )
        + FIXED ( 82000 100000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 114168 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + FIXED ( 31000 114168 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 32000 114168 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 33000 114168 ) N ;
END PINS
SPECIALNETS 1 ;
    - clk ( * clk ) + ROUTED M8 1600 + SHAPE STRIPE ( 1080 50000 ) ( 160000 50000 ) ;
END SPECIALNETS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_queue.head_q$_DFF_P_ SI ) + USE SIGNAL ;
    - head_q ( u_queue.head_q$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_queue.head_q$_DFF_P_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
