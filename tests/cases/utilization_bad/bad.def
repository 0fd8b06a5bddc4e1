# ==============================================================================
# bad.def : floorplan of two rows filled to 70 percent
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 68160 27720 ) ;
ROW ROW_0 CoreSite 10080 10080 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
- flop_0 sg13g2_sdfrbpq_1 ;
- flop_1 sg13g2_sdfrbpq_1 ;
- flop_2 sg13g2_sdfrbpq_1 ;
- flop_3 sg13g2_sdfrbpq_1 ;
END COMPONENTS
END DESIGN
