# ==============================================================================
# bad.def : one Metal1 rail and its via stack to Metal2
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_check_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
VIAS 1 ;
    - via1_2_4000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
END VIAS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10080 ) ( 100000 10080 )
  NEW Metal2 4000 + SHAPE STRIPE ( 50000 0 ) ( 50000 20000 )
  NEW Metal1 0 + SHAPE STRIPE ( 50000 10080 ) via1_2_4000_440_1_10_410_410 ;
END SPECIALNETS
END DESIGN
