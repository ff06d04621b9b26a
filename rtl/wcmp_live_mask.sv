// Live mask copy
module wcmp_live_mask
  import wcmp_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,

  // LIVE_WR copy
  input  logic                write_valid,
  input  logic [2:0]          write_word,
  input  logic [31:0]         write_bits,

  // lookups
  input  logic [MEMBER_W-1:0] state_member,
  output logic                state_live,
  input  logic [MEMBER_W-1:0] visit_member,
  output logic                visit_live
);

  logic [MEMBERS-1:0] live;

  // gate each 32-bit word, open in reset so the clear takes effect
  for (genvar w = 0; w < MEMBERS / 32; w++) begin : g_word
    logic        word_clk;
    logic        word_enable;
    logic [31:0] bits;

    assign word_enable = rst || (write_valid && write_word == w);

    wcmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_enable),
      .test_mode (test_mode),
      .gclk      (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        bits <= '0;
      end else begin
        bits <= write_bits;
      end
    end

    assign live[32*w +: 32] = bits;
  end

  assign state_live = live[state_member];
  assign visit_live = live[visit_member];

endmodule
