// Load-sample input registers
module wcmp_load_ingress
  import wcmp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ld_valid,
  input  logic [MEMBER_W-1:0] ld_member,
  input  logic [LOAD_W-1:0]   ld_load,
  output logic                rb_ld_valid,
  output logic [MEMBER_W-1:0] rb_ld_member,
  output logic [LOAD_W-1:0]   rb_ld_load
);

  // Register the samples beside the pins, because they arrive 370 ps into the cycle. The
  // rebalancer registers them again at its port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_ld_valid <= 1'b0;
    end else begin
      rb_ld_valid <= ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    rb_ld_member <= ld_member;
    rb_ld_load <= ld_load;
  end

endmodule
