VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 206480 206480 ) ;
ROW ROW_0 asap7sc7p5t 3240 3240 FS DO 3693 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 3240 202970 N DO 3693 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_staging.bank\[0\].u_sram.u_macro fakeram7_64x256 + FIXED ( 3240 156440 ) E + HALO 1080 1080 1080 1080 ;
    - u_staging.bank\[4\].u_sram.u_macro fakeram7_64x256 + FIXED ( 40000 3240 ) N ;
    - u_ingress.slot_reg\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 60000 60000 ) N ;
    - u_ingress.slot_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 60000 60270 ) FS ;
END COMPONENTS
PINS 3 ;
    - bm_data[0] + NET bm_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 60 )
        + PLACED ( 206480 100000 ) W ;
    - tlp_data[0] + NET tlp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 60 )
        + PLACED ( 206480 103240 ) W ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 60 )
        + PLACED ( 103240 0 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
