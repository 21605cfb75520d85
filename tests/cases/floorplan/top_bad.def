VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 40000 ) ( 20000 40000 ) ( 20000 20000 ) ( 60000 20000 ) ( 60000 0 ) ;
ROW ROW_WEST asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_EAST asap7sc7p5t 42120 1080 N DO 310 BY 1 STEP 54 0 ;
ROW ROW_0 asap7sc7p5t 1080 14040 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 14310 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 14580 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 14850 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_block top_bad_block + FIXED ( 30000 2000 ) N ;
    - b0 BUFx2_ASAP7_75t_L + PLACED ( 2160 14040 ) N ;
    - f0 SDFHx1_ASAP7_75t_L + PLACED ( 4320 14040 ) N ;
    - f1 SDFHx1_ASAP7_75t_L + PLACED ( 8640 14040 ) N ;
    - f2 SDFHx1_ASAP7_75t_L + PLACED ( 12960 14040 ) N ;
    - f3 SDFHx1_ASAP7_75t_L + PLACED ( 17280 14040 ) N ;
    - f4 SDFHx1_ASAP7_75t_L + PLACED ( 21600 14040 ) N ;
    - f5 SDFHx1_ASAP7_75t_L + PLACED ( 25920 14040 ) N ;
    - f6 SDFHx1_ASAP7_75t_L + PLACED ( 30240 14040 ) N ;
END COMPONENTS
PINS 13 ;
    - clk_a + NET clk_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 30000 ) N ;
    - clk_b + NET clk_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 29600 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 28000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 27600 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 27200 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 26800 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 26400 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 26000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 25600 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 250 25200 ) N ;
    - reg_x + NET reg_x + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + PLACED ( 59750 10000 ) N ;
    - reg_y + NET reg_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 40000 19750 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -100 -100 ) ( 100 100 )
        + FIXED ( 10000 30000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 288 + SHAPE STRIPE ( 1080 30000 ) ( 19000 30000 ) ;
END SPECIALNETS
NETS 18 ;
    - clk_a ( PIN clk_a ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f5 CLK ) ( f6 CLK ) ( u_block clk ) + USE SIGNAL ;
    - clk_b ( PIN clk_b ) ( f4 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_block scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_block scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( b0 A ) + USE SIGNAL ;
    - link_b0 ( b0 Y ) ( f0 SI ) + USE SIGNAL ;
    - q0 ( f0 QN ) ( f1 SI ) + USE SIGNAL ;
    - q1 ( f1 QN ) ( f2 SI ) + USE SIGNAL ;
    - scan_out[1] ( f2 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( f3 SI ) + USE SIGNAL ;
    - q3 ( f3 QN ) ( f4 SI ) + USE SIGNAL ;
    - scan_out[2] ( f4 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - q5 ( f5 QN ) ( f5 SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( f6 SI ) + USE SIGNAL ;
    - q6 ( f6 QN ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
    - reg_x ( PIN reg_x ) + USE SIGNAL ;
    - reg_y ( PIN reg_y ) + USE SIGNAL ;
END NETS
END DESIGN
