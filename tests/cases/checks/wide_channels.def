VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grysbok_cal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1300320 880740 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 2709 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 873180 N DO 2709 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
- u_part0 cal_partition + FIXED ( 0 480000 ) N ;
- u_part1 cal_partition + FIXED ( 700320 480000 ) FN ;
- u_part2 cal_partition + FIXED ( 0 0 ) FS ;
- u_part3 cal_partition + FIXED ( 630240 0 ) S ;
- u_beam_pipe/west_q sg13g2_dfrbp_1 + PLACED ( 200160 438480 ) N ;
- u_beam_pipe/east_buffer sg13g2_buf_4 + PLACED ( 1000320 438480 ) N ;
- u_vector_dealer/lane_buffer sg13g2_buf_4 + PLACED ( 650400 600000 ) N ;
END COMPONENTS
END DESIGN
