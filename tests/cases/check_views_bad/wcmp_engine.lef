# Engine abstract with lk00_req_valid moved 0.5 um east, M2 blocked over the keep-out,
# the M7 strap left out of the window and M8 blocked over the die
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
    PORT
      LAYER M5 ;
        RECT  169.884 64.761 170.004 65.49 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  39 22 41 38 ;
    END
    PORT
      LAYER M5 ;
        RECT  169.692 64.761 169.812 65.49 ;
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
     RECT  0 0 168.7 223.776 ;
     RECT  170.856 0 335.664 223.776 ;
     RECT  168.7 0 170.856 64.761 ;
     RECT  168.7 65.49 170.856 223.776 ;
    LAYER M6 ;
     RECT  0 0 168.7 223.776 ;
     RECT  170.856 0 335.664 223.776 ;
     RECT  168.7 0 170.856 64.761 ;
     RECT  168.7 65.49 170.856 223.776 ;
    LAYER M7 ;
     RECT  0 0 168.7 223.776 ;
     RECT  170.856 0 335.664 223.776 ;
     RECT  168.7 0 170.856 64.761 ;
     RECT  168.7 65.49 170.856 223.776 ;
    LAYER M8 ;
     RECT  0 0 335.664 223.776 ;
    LAYER M9 ;
     RECT  19 0.531 21 22 ;
     RECT  19 38 21 222.489 ;
     RECT  12 22 19 38 ;
     RECT  21 22 28 38 ;
     RECT  39 0.531 41 22 ;
     RECT  39 38 41 222.489 ;
     RECT  32 22 39 38 ;
     RECT  41 22 48 38 ;
     RECT  159 0.531 161 222.489 ;
     RECT  179 0.531 181 222.489 ;
  END
END wcmp_engine
END LIBRARY
