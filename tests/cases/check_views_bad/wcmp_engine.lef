# Engine abstract with lk00_req_valid moved 0.5 um east and M2 blocked over the keep-out
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO wcmp_engine
  FOREIGN wcmp_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 335.664 BY 223.776 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.992 223.692 170.016 223.776 ;
    END
  END clk
  PIN ld_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.376 223.692 170.4 223.776 ;
    END
  END ld_valid
  PIN lk00_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.5 0 3.524 0.084 ;
    END
  END lk00_req_valid
  PIN lk00_rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.192 0 3.216 0.084 ;
    END
  END lk00_rsp_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  19 22 21 38 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  39 22 41 38 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 152.832 223.776 ;
     RECT  182.832 0 335.664 223.776 ;
     RECT  152.832 0 182.832 59.592 ;
     RECT  152.832 89.592 182.832 223.776 ;
    LAYER M2 ;
     RECT  0 0 335.664 223.776 ;
    LAYER M3 ;
     RECT  0 0 152.832 223.776 ;
     RECT  182.832 0 335.664 223.776 ;
     RECT  152.832 0 182.832 59.592 ;
     RECT  152.832 89.592 182.832 223.776 ;
    LAYER M4 ;
     RECT  0 0 152.832 223.776 ;
     RECT  182.832 0 335.664 223.776 ;
     RECT  152.832 0 182.832 59.592 ;
     RECT  152.832 89.592 182.832 223.776 ;
    LAYER M5 ;
     RECT  0 0 335.664 223.776 ;
    LAYER M6 ;
     RECT  0 0 335.664 223.776 ;
    LAYER M7 ;
     RECT  0 0 335.664 223.776 ;
    LAYER M8 ;
     RECT  0 0 335.664 223.776 ;
    LAYER M9 ;
     RECT  0 0 335.664 223.776 ;
  END
END wcmp_engine
END LIBRARY
