VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO cell_a
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 4.8 BY 3.78 ;
END cell_a
MACRO rml_vote
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 26 ;
END rml_vote
END LIBRARY
