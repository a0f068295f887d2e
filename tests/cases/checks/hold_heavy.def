VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cal_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200160 100170 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 400 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
- u_lane_0 sg13g2_dfrbp_1 + PLACED ( 9600 3780 ) N ;
- u_lane_1 sg13g2_dfrbp_1 + PLACED ( 38400 3780 ) N ;
- u_lane_2 sg13g2_xor2_1 + PLACED ( 67200 3780 ) N ;
- u_lane_3 sg13g2_buf_1 + PLACED ( 76800 3780 ) N ;
- hold1 sg13g2_dlygate4sd3_1 + PLACED ( 96000 3780 ) N ;
- hold2 sg13g2_dlygate4sd3_1 + PLACED ( 115200 3780 ) N ;
- hold3 sg13g2_dlygate4sd3_1 + PLACED ( 134400 3780 ) N ;
- u_lane_4 sg13g2_nand2_1 + PLACED ( 153600 3780 ) N ;
END COMPONENTS
END DESIGN
