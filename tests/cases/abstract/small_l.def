VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_l ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 10000 ) ( 5000 10000 ) ( 5000 6000 ) ( 20000 6000 ) ( 20000 0 ) ;
PINS 3 ;
    - req + NET req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 4650 7012 ) N ;
    - ack + NET ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 6012 5650 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 3012 ) N ;
END PINS
END DESIGN
