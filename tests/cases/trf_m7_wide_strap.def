# ============================================================================
# trf_m7_wide_strap.def    supply wires breaking the M7 reservation
# ============================================================================
# The VDD wire is 0.16 um wide, and the VSS wire lies on a reserved
# track (index 3).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9984 9720 ) ;
TRACKS X 16 DO 156 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 151 STEP 64 LAYER M7 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
BLOCKAGES 52 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 9720 ) ;
    - LAYER M7 RECT ( 192 0 ) ( 224 9720 ) ;
    - LAYER M7 RECT ( 384 0 ) ( 416 9720 ) ;
    - LAYER M7 RECT ( 576 0 ) ( 608 9720 ) ;
    - LAYER M7 RECT ( 768 0 ) ( 800 9720 ) ;
    - LAYER M7 RECT ( 960 0 ) ( 992 9720 ) ;
    - LAYER M7 RECT ( 1152 0 ) ( 1184 9720 ) ;
    - LAYER M7 RECT ( 1344 0 ) ( 1376 9720 ) ;
    - LAYER M7 RECT ( 1536 0 ) ( 1568 9720 ) ;
    - LAYER M7 RECT ( 1728 0 ) ( 1760 9720 ) ;
    - LAYER M7 RECT ( 1920 0 ) ( 1952 9720 ) ;
    - LAYER M7 RECT ( 2112 0 ) ( 2144 9720 ) ;
    - LAYER M7 RECT ( 2304 0 ) ( 2336 9720 ) ;
    - LAYER M7 RECT ( 2496 0 ) ( 2528 9720 ) ;
    - LAYER M7 RECT ( 2688 0 ) ( 2720 9720 ) ;
    - LAYER M7 RECT ( 2880 0 ) ( 2912 9720 ) ;
    - LAYER M7 RECT ( 3072 0 ) ( 3104 9720 ) ;
    - LAYER M7 RECT ( 3264 0 ) ( 3296 9720 ) ;
    - LAYER M7 RECT ( 3456 0 ) ( 3488 9720 ) ;
    - LAYER M7 RECT ( 3648 0 ) ( 3680 9720 ) ;
    - LAYER M7 RECT ( 3840 0 ) ( 3872 9720 ) ;
    - LAYER M7 RECT ( 4032 0 ) ( 4064 9720 ) ;
    - LAYER M7 RECT ( 4224 0 ) ( 4256 9720 ) ;
    - LAYER M7 RECT ( 4416 0 ) ( 4448 9720 ) ;
    - LAYER M7 RECT ( 4608 0 ) ( 4640 9720 ) ;
    - LAYER M7 RECT ( 4800 0 ) ( 4832 9720 ) ;
    - LAYER M7 RECT ( 4992 0 ) ( 5024 9720 ) ;
    - LAYER M7 RECT ( 5184 0 ) ( 5216 9720 ) ;
    - LAYER M7 RECT ( 5376 0 ) ( 5408 9720 ) ;
    - LAYER M7 RECT ( 5568 0 ) ( 5600 9720 ) ;
    - LAYER M7 RECT ( 5760 0 ) ( 5792 9720 ) ;
    - LAYER M7 RECT ( 5952 0 ) ( 5984 9720 ) ;
    - LAYER M7 RECT ( 6144 0 ) ( 6176 9720 ) ;
    - LAYER M7 RECT ( 6336 0 ) ( 6368 9720 ) ;
    - LAYER M7 RECT ( 6528 0 ) ( 6560 9720 ) ;
    - LAYER M7 RECT ( 6720 0 ) ( 6752 9720 ) ;
    - LAYER M7 RECT ( 6912 0 ) ( 6944 9720 ) ;
    - LAYER M7 RECT ( 7104 0 ) ( 7136 9720 ) ;
    - LAYER M7 RECT ( 7296 0 ) ( 7328 9720 ) ;
    - LAYER M7 RECT ( 7488 0 ) ( 7520 9720 ) ;
    - LAYER M7 RECT ( 7680 0 ) ( 7712 9720 ) ;
    - LAYER M7 RECT ( 7872 0 ) ( 7904 9720 ) ;
    - LAYER M7 RECT ( 8064 0 ) ( 8096 9720 ) ;
    - LAYER M7 RECT ( 8256 0 ) ( 8288 9720 ) ;
    - LAYER M7 RECT ( 8448 0 ) ( 8480 9720 ) ;
    - LAYER M7 RECT ( 8640 0 ) ( 8672 9720 ) ;
    - LAYER M7 RECT ( 8832 0 ) ( 8864 9720 ) ;
    - LAYER M7 RECT ( 9024 0 ) ( 9056 9720 ) ;
    - LAYER M7 RECT ( 9216 0 ) ( 9248 9720 ) ;
    - LAYER M7 RECT ( 9408 0 ) ( 9440 9720 ) ;
    - LAYER M7 RECT ( 9600 0 ) ( 9632 9720 ) ;
    - LAYER M7 RECT ( 9792 0 ) ( 9824 9720 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 160 + SHAPE STRIPE ( 1104 0 ) ( 1104 9720 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 32 + SHAPE STRIPE ( 208 0 ) ( 208 9720 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
