// Live check, substitution and result
module wcmp_substitute
  import wcmp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [MEMBERS-1:0]  live,
  input  logic                move_commit,
  input  logic                valid_6,
  input  logic [63:0]         word_6,
  input  logic [2:0]          position_6,
  input  logic [7:1]          range_6,
  input  logic                late_6,
  input  logic [MEMBER_W-1:0] new_member_6,
  input  logic                none_6,
  input  logic [MEMBER_W-1:0] fallback_6,
  input  logic [TAG_W-1:0]    tag_6,
  output logic                rsp_valid,
  output logic [MEMBER_W-1:0] rsp_member,
  output logic [TAG_W-1:0]    rsp_tag,
  output logic [STATUS_W-1:0] rsp_status
);

  logic clk_7;
  logic clk_8;
  logic clk_9;
  logic valid_7;
  logic valid_8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      valid_7 <= valid_6;
      valid_8 <= valid_7;
      rsp_valid <= valid_8;
    end
  end

  wcmp_clock_gate u_gate_7 (
    .clk       (clk),
    .enable    (valid_6),
    .test_mode (test_mode),
    .gclk      (clk_7)
  );

  wcmp_clock_gate u_gate_8 (
    .clk       (clk),
    .enable    (valid_7),
    .test_mode (test_mode),
    .gclk      (clk_8)
  );

  wcmp_clock_gate u_gate_9 (
    .clk       (clk),
    .enable    (valid_8),
    .test_mode (test_mode),
    .gclk      (clk_9)
  );

  logic [127:0] word_twice;
  logic [63:0] rotated_word;
  logic [7:0] live_word;

  // rotate the hashed bucket to byte 0
  assign word_twice = {word_6, word_6};
  assign rotated_word = word_twice[{1'b0, position_6, 3'd0} +: 64];

  // live bits of the word's members
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      live_word[j] = live[word_6[8*j +: 8]];
    end
  end

  logic [63:0] rotated_7;
  logic [7:0] live_7;
  logic live_new_7;
  logic live_fallback_7;
  logic [2:0] position_7;
  logic [7:1] range_7;
  logic late_7;
  logic [MEMBER_W-1:0] new_member_7;
  logic none_7;
  logic [MEMBER_W-1:0] fallback_7;
  logic [TAG_W-1:0] tag_7;

  // stage 7
  always_ff @(posedge clk_7) begin
    rotated_7 <= rotated_word;
    live_7 <= live_word;
    live_new_7 <= live[new_member_6];
    live_fallback_7 <= live[fallback_6];
    position_7 <= position_6;
    range_7 <= range_6;
    late_7 <= late_6;
    new_member_7 <= new_member_6;
    none_7 <= none_6;
    fallback_7 <= fallback_6;
    tag_7 <= tag_6;
  end

  logic [15:0] live_twice;
  logic [7:0] live_rotated;
  logic [7:1] candidate;
  logic [7:1] first;
  logic found;
  logic [MEMBER_W-1:0] substitute;

  // live bits in search order
  assign live_twice = {live_7, live_7};
  assign live_rotated = live_twice[{1'b0, position_7} +: 8];
  assign candidate = live_rotated[7:1] & range_7;

  // first live bucket after the hashed one
  always_comb begin
    first = '0;
    for (int q = 7; q >= 1; q--) begin
      if (candidate[q]) begin
        first = '0;
        first[q] = 1'b1;
      end
    end
  end

  assign found = |candidate;

  always_comb begin
    substitute = '0;
    for (int q = 1; q < 8; q++) begin
      substitute = substitute | (rotated_7[8*q +: 8] & {MEMBER_W{first[q]}});
    end
  end

  logic [MEMBER_W-1:0] tail_member;
  logic [STATUS_W-1:0] tail_status;

  // result when the hashed member is down
  always_comb begin
    if (found) begin
      tail_member = substitute;
      tail_status = STATUS_SUBST;
    end else if (live_fallback_7) begin
      tail_member = fallback_7;
      tail_status = STATUS_FALLBACK;
    end else begin
      tail_member = '0;
      tail_status = STATUS_NONE;
    end
  end

  logic [MEMBER_W-1:0] old_member;
  logic [MEMBER_W-1:0] old_member_8;
  logic [STATUS_W-1:0] old_status_8;
  logic [MEMBER_W-1:0] new_member_8;
  logic [STATUS_W-1:0] new_status_8;
  logic late_8;
  logic [TAG_W-1:0] tag_8;

  assign old_member = rotated_7[7:0];

  // stage 8, results before and after the move
  always_ff @(posedge clk_8) begin
    if (none_7) begin
      old_member_8 <= '0;
      old_status_8 <= STATUS_NONE;
    end else if (live_rotated[0]) begin
      old_member_8 <= old_member;
      old_status_8 <= STATUS_HIT;
    end else begin
      old_member_8 <= tail_member;
      old_status_8 <= tail_status;
    end
    if (live_new_7) begin
      new_member_8 <= new_member_7;
      new_status_8 <= STATUS_HIT;
    end else begin
      new_member_8 <= tail_member;
      new_status_8 <= tail_status;
    end
    late_8 <= late_7;
    tag_8 <= tag_7;
  end

  // stage 9, the decision picks for late lookups
  always_ff @(posedge clk_9) begin
    if (late_8 & move_commit) begin
      rsp_member <= new_member_8;
      rsp_status <= new_status_8;
    end else begin
      rsp_member <= old_member_8;
      rsp_status <= old_status_8;
    end
    rsp_tag <= tag_8;
  end

endmodule
