VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rob_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 164.16 BY 82.08 ;
END rob_slice

END LIBRARY
