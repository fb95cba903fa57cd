VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO agu_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN agu_tile 0 0 ;
  SIZE 20.000 BY 10.000 ;
END agu_tile

END LIBRARY
