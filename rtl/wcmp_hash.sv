// Flow key hash
module wcmp_hash
  import wcmp_pkg::*;
(
  input  logic             clk,
  input  logic             test_mode,
  input  logic             valid_0,
  input  logic             valid_1,
  input  logic [KEY_W-1:0] key_0,
  output logic [15:0]      hash_2
);

  localparam logic [HASH_W-1:0] POLY = 32'h04C11DB7;

  // bit i of the key adds x^(32+i) mod the polynomial to the CRC
  function automatic logic [15:0][KEY_W-1:0] hash_masks();
    logic [HASH_W-1:0] column;
    logic [15:0][KEY_W-1:0] masks;
    column = POLY;
    for (int i = 0; i < KEY_W; i++) begin
      for (int b = 0; b < 16; b++) begin
        masks[b][i] = column[b];
      end
      column = {column[HASH_W-2:0], 1'b0} ^ (POLY & {HASH_W{column[HASH_W-1]}});
    end
    return masks;
  endfunction

  // only the low half of the CRC scales the index
  localparam logic [15:0][KEY_W-1:0] MASKS = hash_masks();

  logic [15:0] address_a_sum;
  logic [15:0] address_b_sum;
  logic [15:0] other_sum;

  // partial sums by field, linear in the key
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      address_a_sum[b] = ^(key_0[ADDR_A_LSB +: ADDR_W] & MASKS[b][ADDR_A_LSB +: ADDR_W]);
      address_b_sum[b] = ^(key_0[ADDR_B_LSB +: ADDR_W] & MASKS[b][ADDR_B_LSB +: ADDR_W]);
      other_sum[b] = ^(key_0[KEY_W-1:PORT_A_LSB] & MASKS[b][KEY_W-1:PORT_A_LSB]);
    end
  end

  logic clk_1;
  logic clk_2;
  logic [15:0] address_a_1;
  logic [15:0] address_b_1;
  logic [15:0] other_1;

  wcmp_clock_gate u_gate_1 (
    .clk       (clk),
    .enable    (valid_0),
    .test_mode (test_mode),
    .gclk      (clk_1)
  );

  wcmp_clock_gate u_gate_2 (
    .clk       (clk),
    .enable    (valid_1),
    .test_mode (test_mode),
    .gclk      (clk_2)
  );

  // stage 1
  always_ff @(posedge clk_1) begin
    address_a_1 <= address_a_sum;
    address_b_1 <= address_b_sum;
    other_1 <= other_sum;
  end

  // stage 2
  always_ff @(posedge clk_2) begin
    hash_2 <= address_a_1 ^ address_b_1 ^ other_1;
  end

endmodule
