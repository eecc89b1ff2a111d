# Refused by the floorplan check: a cluster pin on the south edge, 9% utilization, flops without scan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lemvig_sector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100280 894960 ) ;
ROW ROW_0 unithd 4140 5440 N DO 200 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 4140 8160 FS DO 200 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
- window_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 5440 ) N ;
- window_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20240 5440 ) N ;
- buffer_0 sky130_fd_sc_hd__buf_1 + PLACED ( 30360 8160 ) FS ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER met3 ( -750 -150 ) ( 750 150 ) + PLACED ( 750 447480 ) N ;
- cluster_data[0] + NET cluster_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER met4 ( -150 -750 ) ( 150 750 ) + PLACED ( 50140 750 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER met3 ( -750 -150 ) ( 750 150 ) + PLACED ( 750 450200 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER met3 ( -750 -150 ) ( 750 150 ) + PLACED ( 750 444760 ) N ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( window_0 CLK ) ( window_1 CLK ) ;
- cluster_data[0] ( PIN cluster_data[0] ) ( window_0 D ) ;
- window_q0 ( window_0 Q ) ( window_1 D ) ;
- window_q1 ( window_1 Q ) ( buffer_0 A ) ;
- scan_out[0] ( PIN scan_out[0] ) ( buffer_0 X ) ;
END NETS
END DESIGN
