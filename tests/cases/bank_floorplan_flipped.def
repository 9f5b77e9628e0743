# ============================================================================
# bank_floorplan_flipped.def  data SRAMs facing west, a pin on top
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trf_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150660 76410 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2750 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 1080 75060 FS DO 2750 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_sram_high.u_macro fakeram7_64x256 + FIXED ( 1080 1104 ) N ;
    - u_sram_low.u_macro fakeram7_64x256 + FIXED ( 74330 1104 ) N ;
    - u_sram_check.u_macro fakeram7_64x21 + FIXED ( 51575 1104 ) FN ;
    - rd_valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 140000 40000 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -74000 -144 ) ( 74000 144 )
        + FIXED ( 75330 40000 ) N ;
    - rd_valid + NET rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 150618 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80000 76368 ) N ;
END PINS
NETS 1 ;
    - rd_valid ( PIN rd_valid ) ( rd_valid_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
