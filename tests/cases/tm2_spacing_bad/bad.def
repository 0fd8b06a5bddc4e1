# ==============================================================================
# bad.def : two wide TopMetal2 straps 3 um apart over 140 um
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_spacing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 10000 50000 ) ( 150000 50000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 10000 59000 ) ( 150000 59000 ) ;
END SPECIALNETS
END DESIGN
