VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_bad_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - g0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - g1 SDFHx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 5000 9952 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 4000 9952 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 6000 9952 ) S ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( g0 CLK ) ( g1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( g0 SI ) + USE SIGNAL ;
    - link ( g0 QN ) ( g1 SI ) + USE SIGNAL ;
    - scan_out[0] ( g1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
