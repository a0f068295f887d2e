VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cal_partition
  FOREIGN cal_partition 0 0 ;
  CLASS BLOCK ;
  SIZE 1935.36 BY 1209.6 ;
  PIN vec_data[128]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 600 0.72 600.2 ;
    END
  END vec_data[128]
END cal_partition

END LIBRARY
