// Two scan chains behind a clock gate, with an inverter on the first
module scan_small (clk, test_mode, scan_en, scan_in, scan_out, d, enable);
  input clk;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  input enable;
  wire gated_clk;
  wire se;
  wire q0;
  wire q0_n;
  wire q1;
  wire q2;
  wire q3;
  wire q4;
  ICGx2_ASAP7_75t_L clock_gate (.CLK(clk), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));
  BUFx4_ASAP7_75t_L se_buffer (.A(scan_en), .Y(se));
  SDFHx1_ASAP7_75t_L first0 (.CLK(gated_clk), .D(d), .SE(se), .SI(scan_in[0]), .QN(q0));
  INVx1_ASAP7_75t_L invert0 (.A(q0), .Y(q0_n));
  SDFHx1_ASAP7_75t_L second0 (.CLK(gated_clk), .D(q0), .SE(se), .SI(q0_n), .QN(q1));
  SDFHx1_ASAP7_75t_L third0 (.CLK(clk), .D(q1), .SE(se), .SI(q1), .QN(q2));
  BUFx2_ASAP7_75t_L out0 (.A(q2), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L first1 (.CLK(clk), .D(d), .SE(se), .SI(scan_in[1]), .QN(q3));
  SDFHx1_ASAP7_75t_L second1 (.CLK(clk), .D(q3), .SE(se), .SI(q3), .QN(q4));
  BUFx2_ASAP7_75t_L out1 (.A(q4), .Y(scan_out[1]));
endmodule
