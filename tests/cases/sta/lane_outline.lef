VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ipt_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 318 BY 159 ;
END ipt_lane

END LIBRARY
