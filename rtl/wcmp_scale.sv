// Hash scaling to a bucket index
module wcmp_scale
  import wcmp_pkg::*;
(
  input  logic                clk,
  input  logic                test_mode,
  input  logic                valid_2,
  input  logic                valid_3,
  input  logic [15:0]         hash_2,
  input  logic [COUNT_W-1:0]  count_2,
  input  logic [BUCKET_W-1:0] base_3,
  output logic [BUCKET_W-1:0] index_next,
  output logic [BUCKET_W-1:0] index_4
);

  logic clk_3;
  logic clk_4;
  logic [22:0] product_low_3;
  logic [20:0] product_high_3;
  logic [27:0] sum;

  wcmp_clock_gate u_gate_3 (
    .clk       (clk),
    .enable    (valid_2),
    .test_mode (test_mode),
    .gclk      (clk_3)
  );

  wcmp_clock_gate u_gate_4 (
    .clk       (clk),
    .enable    (valid_3),
    .test_mode (test_mode),
    .gclk      (clk_4)
  );

  // stage 3, partial products, kept modulo the index range
  always_ff @(posedge clk_3) begin
    product_low_3 <= hash_2 * count_2[6:0];
    product_high_3 <= hash_2 * count_2[12:7];
  end

  // stage 4, base plus the product's upper part
  assign sum = {base_3, 16'd0} + {5'd0, product_low_3} + {product_high_3, 7'd0};
  assign index_next = sum[27:16];

  always_ff @(posedge clk_4) begin
    index_4 <= index_next;
  end

endmodule
