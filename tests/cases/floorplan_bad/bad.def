VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fescue_dfm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2200000 1100000 ) ;
COMPONENTS 4 ;
    - u_line_buffer.u_bank_0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1500000 20000 ) E ;
    - u_tile_statistics.u_baseline.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 40000 880000 ) N ;
    - u_tile_accumulator.u_sums_0.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 40000 250000 ) FS ;
    - _000001_ sg13g2_buf_1 + PLACED ( 45000 245000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 520 )
        + PLACED ( 100000 1100000 ) S ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 0 ) ( 100 520 )
        + PLACED ( 0 500000 ) E ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 1100000 550000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 0 550000 ) ( 2200000 * ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
