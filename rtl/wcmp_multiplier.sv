// Pipelined 32 x 16 multiplier
module wcmp_multiplier (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] x,
  input  logic [15:0] y,
  output logic        valid,
  output logic [47:0] product
);

  logic [31:0] x_q;
  logic [15:0] y_q;
  logic        operands_valid;
  logic        partials_valid;
  logic [39:0] partial_low;
  logic [39:0] partial_high;

  // track the stage valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      operands_valid <= 1'b0;
      partials_valid <= 1'b0;
      valid <= 1'b0;
    end else begin
      operands_valid <= start;
      partials_valid <= operands_valid;
      valid <= partials_valid;
    end
  end

  // register the operands
  always_ff @(posedge clk) begin
    if (start) begin
      x_q <= x;
      y_q <= y;
    end
  end

  // multiply by each byte of y
  always_ff @(posedge clk) begin
    if (operands_valid) begin
      partial_low <= {8'd0, x_q} * {32'd0, y_q[7:0]};
      partial_high <= {8'd0, x_q} * {32'd0, y_q[15:8]};
    end
  end

  // add the shifted partial products
  always_ff @(posedge clk) begin
    if (partials_valid) begin
      product <= {8'd0, partial_low} + {partial_high, 8'd0};
    end
  end

endmodule
