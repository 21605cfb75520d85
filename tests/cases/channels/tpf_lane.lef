VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tpf_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 62.37 BY 62.37 ;
END tpf_lane

END LIBRARY
