VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN poulton_rml ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1300000 ) ;
COMPONENTS 4 ;
    - u_vote0 rml_vote + FIXED ( 100000 800000 ) N ;
    - u_vote1 rml_vote + FIXED ( 250000 800000 ) N ;
    - u_vote2 rml_vote + FIXED ( 100000 500000 ) FS ;
    - u_vote3 rml_vote + FIXED ( 280000 500000 ) FS ;
END COMPONENTS
END DESIGN
