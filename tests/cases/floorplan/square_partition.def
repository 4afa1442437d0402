VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rml_vote ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 5280 7560 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5280 900000 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_bank0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100000 850000 ) FS ;
    - u_cell sg13g2_inv_1 + PLACED ( 200000 7560 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 500000 500000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 500000 999640 ) S ;
    - bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 400000 360 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_cell A ) + USE SIGNAL ;
    - bc_valid ( PIN bc_valid ) + USE SIGNAL ;
END NETS
END DESIGN
