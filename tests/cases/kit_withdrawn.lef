VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fakeram7_256x256
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 33.250 BY 160.000 ;
END fakeram7_256x256

END LIBRARY
