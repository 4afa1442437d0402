VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rml_vote ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 130000 ) ;
ROW ROW_0 CoreSite 10080 10080 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 15 ;
    - cell0 cell_a + PLACED ( 10080 10080 ) N ;
    - cell1 cell_a + PLACED ( 14880 10080 ) N ;
    - cell2 cell_a + PLACED ( 19680 10080 ) N ;
    - cell3 cell_a + PLACED ( 24480 10080 ) N ;
    - cell4 cell_a + PLACED ( 29280 10080 ) N ;
    - cell5 cell_a + PLACED ( 34080 10080 ) N ;
    - cell6 cell_a + PLACED ( 38880 10080 ) N ;
    - cell7 cell_a + PLACED ( 43680 10080 ) N ;
    - cell8 cell_a + PLACED ( 48480 10080 ) N ;
    - cell9 cell_a + PLACED ( 53280 10080 ) N ;
    - cell10 cell_a + PLACED ( 10080 13860 ) N ;
    - cell11 cell_a + PLACED ( 14880 13860 ) N ;
    - fill0 fill_a + PLACED ( 53280 13860 ) FS ;
    - fill1 fill_a + PLACED ( 53280 13860 ) FS ;
    - fill2 fill_a + PLACED ( 53280 13860 ) FS ;
END COMPONENTS
END DESIGN
