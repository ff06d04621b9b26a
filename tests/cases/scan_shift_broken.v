// Two scan chains, the second cut between its flops
module scan_shift_broken (clk, scan_en, scan_in, scan_out, d);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire se;
  BUFx4_ASAP7_75t_L se_buffer (.A(scan_en), .Y(se));
  SDFHx1_ASAP7_75t_L first0 (.CLK(clk), .D(d), .SE(se), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L second0 (.CLK(clk), .D(q0), .SE(se), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_L out0 (.A(q1), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L first1 (.CLK(clk), .D(d), .SE(se), .SI(scan_in[1]), .QN(q2));
  SDFHx1_ASAP7_75t_L second1 (.CLK(clk), .D(q2), .SE(se), .SI(d), .QN(q3));
  BUFx2_ASAP7_75t_L out1 (.A(q3), .Y(scan_out[1]));
endmodule
