VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ord_tile
  CLASS BLOCK ;
  SIZE 61.344 BY 73.44 ;
END ord_tile

END LIBRARY
