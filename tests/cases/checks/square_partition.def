VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cal_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000320 1000080 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 2068 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 3840 992520 N DO 2068 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
- u_sample_0 sg13g2_dfrbp_1 + PLACED ( 9600 3780 ) N ;
- u_sample_1 sg13g2_dfrbp_1 + PLACED ( 28800 3780 ) N ;
- u_sum_0 sg13g2_nand2_1 + PLACED ( 48000 3780 ) N ;
- u_sum_1 sg13g2_nand2_1 + PLACED ( 9600 992520 ) N ;
END COMPONENTS
END DESIGN
