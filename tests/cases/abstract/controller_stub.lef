# Written by tests/cases/abstract/controller_stub.py from the top's abstract; placed at 100.5 93.11.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO controller_stub
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN controller_stub 0 0 ;
  SIZE 485.74 BY 76.72 ;
  PIN clk_reg
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.49 0.5 0.514 ;
    END
  END clk_reg
  PIN reg_ack
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.492 0 0.516 0.5 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.074 0.5 2.098 ;
    END
  END reg_addr[0]
  PIN reg_addr[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.506 0.5 2.53 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.89 0.5 2.914 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.274 0.5 3.298 ;
    END
  END reg_addr[3]
  PIN reg_rdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.876 0 0.9 0.5 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.908 0 4.932 0.5 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.292 0 5.316 0.5 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.676 0 5.7 0.5 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.108 0 6.132 0.5 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.492 0 6.516 0.5 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.876 0 6.9 0.5 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.308 0 7.332 0.5 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.692 0 7.716 0.5 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.076 0 8.1 0.5 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.508 0 8.532 0.5 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.308 0 1.332 0.5 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.892 0 8.916 0.5 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.276 0 9.3 0.5 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.708 0 9.732 0.5 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.092 0 10.116 0.5 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.476 0 10.5 0.5 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.908 0 10.932 0.5 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.292 0 11.316 0.5 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.676 0 11.7 0.5 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.108 0 12.132 0.5 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.492 0 12.516 0.5 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.692 0 1.716 0.5 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.876 0 12.9 0.5 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.308 0 13.332 0.5 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.076 0 2.1 0.5 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.508 0 2.532 0.5 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.892 0 2.916 0.5 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.276 0 3.3 0.5 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.708 0 3.732 0.5 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.092 0 4.116 0.5 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.476 0 4.5 0.5 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.306 0.5 1.33 ;
    END
  END reg_req
  PIN reg_wdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.706 0.5 3.73 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.69 0.5 7.714 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.074 0.5 8.098 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.506 0.5 8.53 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.89 0.5 8.914 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.274 0.5 9.298 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.706 0.5 9.73 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.09 0.5 10.114 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.474 0.5 10.498 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.906 0.5 10.93 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.29 0.5 11.314 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.09 0.5 4.114 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.674 0.5 11.698 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.106 0.5 12.13 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.49 0.5 12.514 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.874 0.5 12.898 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.306 0.5 13.33 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.69 0.5 13.714 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.074 0.5 14.098 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.506 0.5 14.53 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.89 0.5 14.914 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.274 0.5 15.298 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.474 0.5 4.498 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.706 0.5 15.73 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.09 0.5 16.114 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.906 0.5 4.93 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.29 0.5 5.314 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.674 0.5 5.698 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.106 0.5 6.13 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.49 0.5 6.514 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.874 0.5 6.898 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.306 0.5 7.33 ;
    END
  END reg_wdata[9]
  PIN reg_write
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.69 0.5 1.714 ;
    END
  END reg_write
  PIN rst_reg_n
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.874 0.5 0.898 ;
    END
  END rst_reg_n
  OBS
    LAYER M1 ;
     RECT  0 0 485.74 76.72 ;
    LAYER M2 ;
     RECT  0 0 485.74 76.72 ;
    LAYER M3 ;
     RECT  0 0 485.74 76.72 ;
    LAYER M4 ;
     RECT  1 1 485.74 76.72 ;
    LAYER M5 ;
     RECT  1 1 485.74 76.72 ;
    LAYER M6 ;
     RECT  0 0 485.74 76.72 ;
    LAYER M7 ;
     RECT  0 0 485.74 76.72 ;
    LAYER M8 ;
     RECT  0.5 0.5 485.74 76.72 ;
    LAYER M9 ;
     RECT  0.5 0.5 485.74 76.72 ;
  END
END controller_stub

END LIBRARY
