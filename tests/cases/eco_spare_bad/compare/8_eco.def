VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_compare_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 15120 ) ;
ROW ROW_0 CoreSite 0 0 N DO 84 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 84 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - first_q sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - load_inv sg13g2_inv_1 + PLACED ( 12480 0 ) N ;
    - other_buf sg13g2_buf_1 + PLACED ( 16000 0 ) N ;
    - spare_c000_inv_0 sg13g2_inv_2 + FIXED ( 20160 3780 ) FS ;
    - spare_c000_nand2_0 sg13g2_nand2_1 + FIXED ( 22080 3780 ) FS ;
    - spare_c000_tie_0 sg13g2_tielo + FIXED ( 24000 3780 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 480 0 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 39840 0 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( first_q CLK ) + USE SIGNAL ;
    - first ( first_q Q ) ( load_inv A ) ( spare_c000_inv_0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 11000 1000 ) ( 20400 * ) ;
    - first_n ( load_inv Y ) ( other_buf A ) ( spare_c000_nand2_0 B ) + USE SIGNAL ;
    - out ( other_buf X ) ( PIN out ) + USE SIGNAL ;
    - eco_inverted ( spare_c000_inv_0 Y ) ( spare_c000_nand2_0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 21120 4000 ) ( 22320 * ) ;
    - spare_c000_tie_0_lo ( spare_c000_tie_0 L_LO ) ( spare_c000_nand2_0 B ) + USE SIGNAL
      + ROUTED Metal2 ( 22800 4000 ) ( 24240 * ) ;
END NETS
END DESIGN
