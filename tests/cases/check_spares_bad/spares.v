module spare_bad (clk,
    d_in,
    en,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input d_in;
 input en;
 input scan_en;
 input scan_in;
 output scan_out;
 wire clknet_0;
 wire clknet_1;
 wire q0;
 wire n1;
 wire scan_mid;
 wire n0;
 wire spare_g00_lo;
 wire spare_g00_open;
 wire spare_g01_lo;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clknet_0));
 BUFx4_ASAP7_75t_R clkbuf_1 (.A(clknet_0),
    .Y(clknet_1));
 SDFHx1_ASAP7_75t_L r0 (.CLK(clknet_0),
    .D(d_in),
    .SE(scan_en),
    .SI(scan_in),
    .QN(q0));
 SDFHx1_ASAP7_75t_L r1 (.CLK(clknet_0),
    .D(n1),
    .SE(scan_en),
    .SI(scan_mid),
    .QN(scan_out));
 NAND2xp5_ASAP7_75t_R u0 (.A(q0),
    .B(en),
    .Y(n0));
 INVx1_ASAP7_75t_R u1 (.A(n0),
    .Y(n1));
 INVx1_ASAP7_75t_R spare_g00_inv_0 (.A(spare_g00_lo),
    .Y(spare_g00_open));
 INVx1_ASAP7_75t_R spare_g00_inv_1 (.A(spare_g00_lo));
 BUFx2_ASAP7_75t_R spare_g00_buf_0 (.A(spare_g00_lo),
    .Y());
 BUFx2_ASAP7_75t_R spare_g00_buf_1 (.A(spare_g00_lo));
 NAND2xp5_ASAP7_75t_R spare_g00_nand2_0 (.A(spare_g00_lo),
    .B(spare_g00_lo));
 NAND2xp5_ASAP7_75t_R spare_g00_nand2_1 (.A(spare_g00_lo),
    .B(spare_g00_lo));
 NOR2xp33_ASAP7_75t_R spare_g00_nor2_0 (.A(spare_g00_lo),
    .B(spare_g00_lo));
 NOR2xp33_ASAP7_75t_R spare_g00_nor2_1 (.A(spare_g00_lo),
    .B(spare_g00_lo));
 AOI22xp5_ASAP7_75t_R spare_g00_aoi22_0 (.A1(spare_g00_lo),
    .A2(spare_g00_lo),
    .B1(spare_g00_lo),
    .B2(spare_g00_lo));
 OAI22xp5_ASAP7_75t_R spare_g00_oai22_0 (.A1(spare_g00_lo),
    .A2(spare_g00_lo),
    .B1(spare_g00_lo),
    .B2(spare_g00_lo));
 XOR2xp5_ASAP7_75t_R spare_g00_xor2_0 (.A(spare_g00_lo),
    .B(spare_g00_lo));
 AO22x1_ASAP7_75t_R spare_g00_mux_0 (.A1(spare_g00_lo),
    .A2(spare_g00_lo),
    .B1(spare_g00_lo),
    .B2(spare_g00_lo));
 SDFHx1_ASAP7_75t_L spare_g00_dff_0 (.D(spare_g00_lo),
    .SE(spare_g00_lo),
    .SI(spare_g00_lo),
    .CLK(clknet_1));
 SDFHx1_ASAP7_75t_L spare_g00_dff_1 (.D(spare_g00_lo),
    .SE(spare_g00_lo),
    .SI(spare_g00_lo),
    .CLK(clknet_1));
 ICGx1_ASAP7_75t_L spare_g00_icg_0 (.ENA(spare_g00_lo),
    .SE(spare_g00_lo),
    .CLK(clknet_1));
 TIELOx1_ASAP7_75t_L spare_g00_tie_0 (.L(spare_g00_lo));
 INVx1_ASAP7_75t_R spare_g01_inv_0 (.A(spare_g01_lo));
 INVx1_ASAP7_75t_R spare_g01_inv_1 (.A(spare_g01_lo));
 BUFx2_ASAP7_75t_R spare_g01_buf_0 (.A(spare_g01_lo));
 BUFx2_ASAP7_75t_R spare_g01_buf_1 (.A(spare_g01_lo));
 NAND2xp5_ASAP7_75t_R spare_g01_nand2_0 (.A(spare_g01_lo),
    .B(n0));
 NAND2xp5_ASAP7_75t_R spare_g01_nand2_1 (.A(spare_g01_lo),
    .B(spare_g01_lo));
 NOR2xp33_ASAP7_75t_R spare_g01_nor2_0 (.A(spare_g01_lo),
    .B(spare_g01_lo));
 NOR2xp33_ASAP7_75t_R spare_g01_nor2_1 (.A(spare_g01_lo),
    .B(spare_g01_lo));
 AOI22xp5_ASAP7_75t_R spare_g01_aoi22_0 (.A1(spare_g01_lo),
    .A2(spare_g01_lo),
    .B1(spare_g01_lo),
    .B2(spare_g01_lo));
 OAI22xp5_ASAP7_75t_R spare_g01_oai22_0 (.A1(spare_g01_lo),
    .A2(spare_g01_lo),
    .B1(spare_g01_lo),
    .B2(spare_g01_lo));
 AO22x1_ASAP7_75t_R spare_g01_mux_0 (.A1(spare_g01_lo),
    .A2(spare_g01_lo),
    .B1(spare_g01_lo),
    .B2(spare_g01_lo));
 SDFHx1_ASAP7_75t_L spare_g01_dff_0 (.D(spare_g01_lo),
    .SE(spare_g01_lo),
    .SI(spare_g01_lo),
    .CLK(spare_g01_lo));
 SDFHx1_ASAP7_75t_L spare_g01_dff_1 (.D(spare_g01_lo),
    .SE(spare_g01_lo),
    .SI(q0),
    .CLK(clknet_0),
    .QN(scan_mid));
 ICGx1_ASAP7_75t_L spare_g01_icg_0 (.ENA(spare_g01_lo),
    .SE(spare_g01_lo),
    .CLK(clknet_0));
 TIELOx1_ASAP7_75t_L spare_g01_tie_0 (.L(spare_g01_lo));
endmodule
