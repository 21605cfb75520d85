VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO small_l
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN small_l 0 0 ;
  SIZE 20 BY 12 ;
  PIN req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  4.4 7 4.9 7.024 ;
    END
  END req
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3 0.5 3.024 ;
    END
  END clk
  OBS
    LAYER M3 ;
     RECT  0 0 20 6 ;
     RECT  0 6 8 10 ;
    LAYER M4 ;
     RECT  0 0 20 6 ;
     RECT  0 6 5 10 ;
    LAYER M5 ;
     RECT  0 0 20 6 ;
     RECT  0 6 5 10 ;
  END
END small_l

END LIBRARY
