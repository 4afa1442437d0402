VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN poulton_rml ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 130000 ) ;
VIAS 1 ;
    - via1_2cut + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220 + ENCLOSURE 50 125 5 50 + ROWCOL 1 2 ;
END VIAS
COMPONENTS 1 ;
    - u_vote0 rml_vote + PLACED ( 60000 20000 ) N ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -100 -1000 ) ( 100 1000 )
        + FIXED ( 50000 120000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 119000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 10000 ) via1_2cut ;
END SPECIALNETS
END DESIGN
