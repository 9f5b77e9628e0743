# ============================================================================
# trf_bank_channel_wide.def   a partition moved south of its slot
# ============================================================================
# The partitions of the final layout, with u_bank_1 placed 6 um lower, so
# the channel below u_bank_0 is 17.754 um.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 488484 351540 ) ;
COMPONENTS 8 ;
    - u_bank_0 trf_bank + FIXED ( 9990 270528 ) N ;
    - u_bank_1 trf_bank + FIXED ( 9990 175824 ) N ;
    - u_bank_2 trf_bank + FIXED ( 9990 92928 ) N ;
    - u_bank_3 trf_bank + FIXED ( 9990 4032 ) N ;
    - u_bank_4 trf_bank + FIXED ( 326700 270528 ) FN ;
    - u_bank_5 trf_bank + FIXED ( 326700 181824 ) FN ;
    - u_bank_6 trf_bank + FIXED ( 326700 92928 ) FN ;
    - u_bank_7 trf_bank + FIXED ( 326700 4032 ) FN ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
