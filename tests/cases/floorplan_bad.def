VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN calcite_rdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 314010 380160 ) ;
COMPONENTS 4 ;
    - u_lane0 rdr_lane + FIXED ( 0 0 ) N ;
    - u_lane1 rdr_lane + FIXED ( 148000 0 ) N ;
    - u_lane2 rdr_lane + FIXED ( 0 195072 ) N ;
    - u_lane3 rdr_lane + FIXED ( 180000 195072 ) FN ;
END COMPONENTS
PINS 4 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 150000 379960 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 140000 200 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 313810 189800 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -200 -12 ) ( 200 12 )
        + PLACED ( 313810 193450 ) N ;
END PINS
NETS 4 ;
    - in_valid ( PIN in_valid ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) + USE SIGNAL ;
END NETS
END DESIGN
