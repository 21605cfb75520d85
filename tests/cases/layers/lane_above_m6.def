VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tpf_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62370 62370 ) ;
VIAS 1 ;
    - via6_7_rule + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 32 32 + ENCLOSURE 16 16 16 16 + ROWCOL 1 1 ;
END VIAS
COMPONENTS 2 ;
    - u_drive BUFx2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - u_load INVx1_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -100 -100 ) ( 100 100 )
        + FIXED ( 31000 31000 ) N ;
    - wr_en + NET wr_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 16000 62322 ) S ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 10000 ) ( 61290 10000 )
      NEW M7 288 + SHAPE STRIPE ( 31000 1080 ) ( 31000 61290 )
      NEW M6 0 + SHAPE STRIPE ( 31000 10000 ) via6_7_rule ;
END SPECIALNETS
NETS 2 ;
    - wr_en ( PIN wr_en ) ( u_drive A ) + USE SIGNAL
      + ROUTED M5 ( 16000 62322 ) ( * 10000 ) VIA45
      NEW M4 ( 16000 10000 ) ( 10000 * ) VIA34
      NEW M3 ( 10000 10000 ) VIA23
      NEW M2 ( 10000 10000 ) VIA12 ;
    - long_wire ( u_drive Y ) ( u_load A ) + USE SIGNAL
      + ROUTED M2 ( 10100 10000 ) VIA23
      NEW M3 ( 10100 10000 ) VIA34
      NEW M4 ( 10100 10000 ) VIA45
      NEW M5 ( 10100 10000 ) VIA56
      NEW M6 ( 10100 10000 ) VIA67
      NEW M7 ( 10100 10000 ) ( 50000 * )
      NEW M7 ( 50000 10000 ) ( * 50000 ) VIA67
      NEW M6 ( 50000 50000 ) VIA56
      NEW M5 ( 50000 50000 ) VIA45
      NEW M4 ( 50000 50000 ) VIA34
      NEW M3 ( 50000 50000 ) VIA23
      NEW M2 ( 50000 50000 ) VIA12 ;
END NETS
END DESIGN
