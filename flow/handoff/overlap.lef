VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

LAYER OVERLAP
  TYPE OVERLAP ;
END OVERLAP

END LIBRARY
