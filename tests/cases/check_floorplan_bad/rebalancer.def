# Rebalancer layout with planted floorplan faults
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcmp_rebalancer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 230040 ) ;
ROW ROW_0 asap7sc7p5t 432 540 N DO 984 BY 1 STEP 54 0 ;
ROW ROW_850 asap7sc7p5t 432 229230 FS DO 984 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_shadow0 fakeram_256x64 + FIXED ( 432 176688 ) N ;
    - u_shadow1 fakeram_256x64 + FIXED ( 432 133608 ) FN ;
    - u_state fakeram_256x64 + FIXED ( 36848 176688 ) N ;
    - u_fold.sum_0 INVx1_ASAP7_75t_R + PLACED ( 20000 70200 ) N ;
    - u_fold.total$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 20250 ) N ;
    - u_fold.count$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 20250 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 432 540 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 27012 229998 ) S ;
    - ld_valid + NET ld_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20004 229998 ) S ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30012 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -26568 -144 ) ( 26568 144 )
        + FIXED ( 27000 228237 ) N ;
END PINS
BLOCKAGES 7 ;
    - LAYER M1 RECT ( 12000 65112 ) ( 42000 95112 ) ;
    - LAYER M2 RECT ( 12000 65112 ) ( 42000 95112 ) ;
    - LAYER M3 RECT ( 12000 65112 ) ( 42000 95112 ) ;
    - LAYER M4 RECT ( 12000 65112 ) ( 42000 95112 ) ;
    - LAYER M5 RECT ( 27868 70281 ) ( 30024 71010 ) ;
    - LAYER M6 RECT ( 28868 70281 ) ( 31024 71010 ) ;
    - PLACEMENT RECT ( 12000 65112 ) ( 42000 95112 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 432 80190 ) ( 53568 80190 )
      NEW M6 288 + SHAPE STRIPE ( 432 228237 ) ( 53568 228237 ) ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_fold.total$_DFF_P_ CLK ) + USE SIGNAL ;
    - ld_valid ( PIN ld_valid ) + USE SIGNAL
      + ROUTED M5 ( 29004 60000 ) ( * 75000 ) ;
    - ready ( PIN ready ) + USE SIGNAL ;
END NETS
END DESIGN
