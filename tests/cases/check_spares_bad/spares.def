VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110160 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 37 ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - clkbuf_1 BUFx4_ASAP7_75t_R + PLACED ( 3402 1080 ) N ;
    - r0 SDFHx1_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
    - r1 SDFHx1_ASAP7_75t_L + PLACED ( 5130 1080 ) N ;
    - u0 NAND2xp5_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 6696 1080 ) N ;
    - spare_g00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 17064 1080 ) N ;
    - spare_g00_inv_1 INVx1_ASAP7_75t_R + FIXED ( 17226 1080 ) N ;
    - spare_g00_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 17388 1080 ) N ;
    - spare_g00_buf_1 BUFx2_ASAP7_75t_R + FIXED ( 17658 1080 ) N ;
    - spare_g00_nand2_0 NAND2xp5_ASAP7_75t_R + FIXED ( 17928 1080 ) N ;
    - spare_g00_nand2_1 NAND2xp5_ASAP7_75t_R + FIXED ( 18144 1080 ) N ;
    - spare_g00_nor2_0 NOR2xp33_ASAP7_75t_R + FIXED ( 18360 1080 ) N ;
    - spare_g00_nor2_1 NOR2xp33_ASAP7_75t_R + FIXED ( 18576 1080 ) N ;
    - spare_g00_aoi22_0 AOI22xp5_ASAP7_75t_R + FIXED ( 18792 1080 ) N ;
    - spare_g00_oai22_0 OAI22xp5_ASAP7_75t_R + FIXED ( 19116 1080 ) N ;
    - spare_g00_xor2_0 XOR2xp5_ASAP7_75t_R + FIXED ( 19440 1080 ) N ;
    - spare_g00_mux_0 AO22x1_ASAP7_75t_R + FIXED ( 19926 1080 ) N ;
    - spare_g00_dff_0 SDFHx1_ASAP7_75t_L + FIXED ( 20412 1080 ) N ;
    - spare_g00_dff_1 SDFHx1_ASAP7_75t_L + FIXED ( 17064 1350 ) FS ;
    - spare_g00_icg_0 ICGx1_ASAP7_75t_L + FIXED ( 18414 1350 ) FS ;
    - spare_g00_tie_0 TIELOx1_ASAP7_75t_L + FIXED ( 19386 1350 ) FS ;
    - spare_g01_inv_0 INVx1_ASAP7_75t_R + FIXED ( 53028 1080 ) N ;
    - spare_g01_inv_1 INVx1_ASAP7_75t_R + FIXED ( 53190 1080 ) N ;
    - spare_g01_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 53352 1080 ) N ;
    - spare_g01_buf_1 BUFx2_ASAP7_75t_R + FIXED ( 53622 1080 ) N ;
    - spare_g01_nand2_0 NAND2xp5_ASAP7_75t_R + FIXED ( 53892 1080 ) N ;
    - spare_g01_nand2_1 NAND2xp5_ASAP7_75t_R + FIXED ( 54108 1080 ) N ;
    - spare_g01_nor2_0 NOR2xp33_ASAP7_75t_R + FIXED ( 54324 1080 ) N ;
    - spare_g01_nor2_1 NOR2xp33_ASAP7_75t_R + FIXED ( 54540 1080 ) N ;
    - spare_g01_aoi22_0 AOI22xp5_ASAP7_75t_R + FIXED ( 54756 1080 ) N ;
    - spare_g01_oai22_0 OAI22xp5_ASAP7_75t_R + FIXED ( 55080 1080 ) N ;
    - spare_g01_mux_0 AO22x1_ASAP7_75t_R + FIXED ( 55404 1080 ) N ;
    - spare_g01_dff_0 SDFHx1_ASAP7_75t_L + FIXED ( 55890 1080 ) N ;
    - spare_g01_dff_1 SDFHx1_ASAP7_75t_L + FIXED ( 53028 1350 ) FS ;
    - spare_g01_icg_0 ICGx1_ASAP7_75t_L + FIXED ( 54378 1350 ) FS ;
    - spare_g01_tie_0 TIELOx1_ASAP7_75t_L + FIXED ( 55350 1350 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - d_in ( PIN d_in ) ( r0 D ) + USE SIGNAL ;
    - en ( PIN en ) ( u0 B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( r0 SE ) ( r1 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( r0 SI ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( r1 QN ) + USE SIGNAL ;
    - clknet_0 ( clkbuf_0 Y ) ( clkbuf_1 A ) ( r0 CLK ) ( r1 CLK ) ( spare_g01_dff_1 CLK ) ( spare_g01_icg_0 CLK ) + USE CLOCK ;
    - clknet_1 ( clkbuf_1 Y ) ( spare_g00_dff_0 CLK ) ( spare_g00_dff_1 CLK ) ( spare_g00_icg_0 CLK ) + USE CLOCK ;
    - q0 ( r0 QN ) ( u0 A ) ( spare_g01_dff_1 SI ) + USE SIGNAL ;
    - n1 ( r1 D ) ( u1 Y ) + USE SIGNAL ;
    - scan_mid ( r1 SI ) ( spare_g01_dff_1 QN ) + USE SIGNAL ;
    - n0 ( u0 Y ) ( u1 A ) ( spare_g01_nand2_0 B ) + USE SIGNAL ;
    - spare_g00_lo ( spare_g00_inv_0 A ) ( spare_g00_inv_1 A ) ( spare_g00_buf_0 A ) ( spare_g00_buf_1 A ) ( spare_g00_nand2_0 A ) ( spare_g00_nand2_0 B ) ( spare_g00_nand2_1 A ) ( spare_g00_nand2_1 B ) ( spare_g00_nor2_0 A ) ( spare_g00_nor2_0 B ) ( spare_g00_nor2_1 A ) ( spare_g00_nor2_1 B ) ( spare_g00_aoi22_0 A1 ) ( spare_g00_aoi22_0 A2 ) ( spare_g00_aoi22_0 B1 ) ( spare_g00_aoi22_0 B2 ) ( spare_g00_oai22_0 A1 ) ( spare_g00_oai22_0 A2 ) ( spare_g00_oai22_0 B1 ) ( spare_g00_oai22_0 B2 ) ( spare_g00_xor2_0 A ) ( spare_g00_xor2_0 B ) ( spare_g00_mux_0 A1 ) ( spare_g00_mux_0 A2 ) ( spare_g00_mux_0 B1 ) ( spare_g00_mux_0 B2 ) ( spare_g00_dff_0 D ) ( spare_g00_dff_0 SE ) ( spare_g00_dff_0 SI ) ( spare_g00_dff_1 D ) ( spare_g00_dff_1 SE ) ( spare_g00_dff_1 SI ) ( spare_g00_icg_0 ENA ) ( spare_g00_icg_0 SE ) ( spare_g00_tie_0 L ) + USE SIGNAL ;
    - spare_g00_open ( spare_g00_inv_0 Y ) + USE SIGNAL ;
    - spare_g01_lo ( spare_g01_inv_0 A ) ( spare_g01_inv_1 A ) ( spare_g01_buf_0 A ) ( spare_g01_buf_1 A ) ( spare_g01_nand2_0 A ) ( spare_g01_nand2_1 A ) ( spare_g01_nand2_1 B ) ( spare_g01_nor2_0 A ) ( spare_g01_nor2_0 B ) ( spare_g01_nor2_1 A ) ( spare_g01_nor2_1 B ) ( spare_g01_aoi22_0 A1 ) ( spare_g01_aoi22_0 A2 ) ( spare_g01_aoi22_0 B1 ) ( spare_g01_aoi22_0 B2 ) ( spare_g01_oai22_0 A1 ) ( spare_g01_oai22_0 A2 ) ( spare_g01_oai22_0 B1 ) ( spare_g01_oai22_0 B2 ) ( spare_g01_mux_0 A1 ) ( spare_g01_mux_0 A2 ) ( spare_g01_mux_0 B1 ) ( spare_g01_mux_0 B2 ) ( spare_g01_dff_0 D ) ( spare_g01_dff_0 SE ) ( spare_g01_dff_0 SI ) ( spare_g01_dff_0 CLK ) ( spare_g01_dff_1 D ) ( spare_g01_dff_1 SE ) ( spare_g01_icg_0 ENA ) ( spare_g01_icg_0 SE ) ( spare_g01_tie_0 L ) + USE SIGNAL ;
END NETS
END DESIGN
