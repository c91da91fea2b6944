VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bisf_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 185.814 BY 143.1 ;
END bisf_slice

END LIBRARY
