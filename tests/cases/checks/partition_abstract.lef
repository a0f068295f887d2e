VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cal_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 600 BY 400 ;
END cal_partition

END LIBRARY
