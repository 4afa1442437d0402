VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO cell_a
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 4.8 BY 3.78 ;
END cell_a
MACRO fill_a
  CLASS CORE SPACER ;
  ORIGIN 0 0 ;
  SIZE 0.48 BY 3.78 ;
END fill_a
END LIBRARY
