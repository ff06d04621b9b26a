# Engine layout for the hand-off view check's bad views, with the monitor's window
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcmp_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 335664 223776 ) ;
TRACKS X 116 DO 4195 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 2796 STEP 80 LAYER M8 ;
VIAS 1 ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
END VIAS
COMPONENTS 1 ;
    - u_slice0 wcmp_slice + FIXED ( 1728 3780 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -110979 ) ( 1000 110979 )
        + FIXED ( 20000 111510 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1000 -110979 ) ( 1000 110979 )
        + FIXED ( 40000 111510 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 170004 223734 ) N ;
    - ld_valid + NET ld_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 170388 223734 ) N ;
    - lk00_req_valid + NET lk00_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3012 42 ) N ;
    - lk00_rsp_valid + NET lk00_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3204 42 ) N ;
END PINS
BLOCKAGES 3 ;
    - LAYER M5 RECT ( 168700 64761 ) ( 170856 65490 ) ;
    - LAYER M6 RECT ( 168700 64761 ) ( 170856 65490 ) ;
    - LAYER M7 RECT ( 168700 64761 ) ( 170856 65490 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 20000 531 ) ( 20000 222489 )
      NEW M9 2000 + SHAPE STRIPE ( 180000 531 ) ( 180000 222489 )
      NEW M8 1700 + SHAPE STRIPE ( 4806 63640 ) ( 332050 63640 )
      NEW M7 544 + SHAPE STRIPE ( 169778 1293 ) ( 169778 221090 )
      NEW M7 544 + SHAPE STRIPE ( 1728 74000 ) ( 333504 74000 )
      NEW M5 120 + SHAPE STRIPE ( 169944 58000 ) ( 169944 92000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 40000 531 ) ( 40000 222489 )
      NEW M9 2000 + SHAPE STRIPE ( 160000 531 ) ( 160000 222489 )
      NEW M8 1700 + SHAPE STRIPE ( 3456 66340 ) ( 333400 66340 )
      NEW M5 120 + SHAPE STRIPE ( 169752 58000 ) ( 169752 92000 ) ;
END SPECIALNETS
NETS 1 ;
    - lk00_req_valid ( PIN lk00_req_valid ) ( u_slice0 lk0_req_valid ) + USE SIGNAL
      + ROUTED M5 ( 3012 42 ) ( * 4000 ) VIA45_1_2_58_58
      NEW M4 ( 3012 4000 ) ( 5000 * )
      NEW M7 ( 100016 150000 ) ( * 160000 ) ;
END NETS
END DESIGN
