VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nsrm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 40000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 3700 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_bank fakeram7_256x34 + FIXED ( 100000 0 ) S ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 10000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 20000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 30000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M7 ( -32 0 ) ( 32 64 ) + PLACED ( 40000 0 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_flop CLK ) ( u_bank clk ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_flop SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop QN ) ;
END NETS
END DESIGN
