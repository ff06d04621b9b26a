// Per-member load accumulators
module wcmp_accumulators
  import wcmp_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,

  // samples from the port registers
  input  logic                sample_valid,
  input  logic [MEMBER_W-1:0] sample_member,
  input  logic [LOAD_W-1:0]   sample_load,

  // fold port
  input  logic                fold_take,
  input  logic [MEMBER_W-1:0] fold_member,
  output logic [23:0]         fold_value
);

  localparam int ACC_W = 24;

  logic [ACC_W-1:0]    accumulator [MEMBERS];
  logic [MEMBERS-1:0]  restart;
  logic [MEMBERS-1:0]  write_select;
  logic [MEMBERS-1:0]  fold_select;
  logic                add_valid;
  logic [MEMBER_W-1:0] add_member;
  logic [LOAD_W-1:0]   add_load;
  logic [ACC_W-1:0]    add_base;
  logic [ACC_W:0]      sum_wide;
  logic [ACC_W-1:0]    sum;
  logic [ACC_W-1:0]    sample_stored;
  logic [ACC_W-1:0]    fold_stored;
  logic [ACC_W-1:0]    next_base;

  // add the sample, saturating
  assign sum_wide = {1'b0, add_base} + {{(ACC_W + 1 - LOAD_W){1'b0}}, add_load};
  assign sum = sum_wide[ACC_W] ? {ACC_W{1'b1}} : sum_wide[ACC_W-1:0];

  // A restarted member reads as zero, so neither reset nor the fold has to clear the
  // accumulator registers themselves.
  assign sample_stored = restart[sample_member] ? '0 : accumulator[sample_member];
  assign fold_stored = restart[fold_member] ? '0 : accumulator[fold_member];

  // Pick the base of the next sample. A fold taking the same member at this edge restarts
  // it, and the add stage forwards a sum that is only written at this edge.
  always_comb begin
    if (fold_take && fold_member == sample_member) begin
      next_base = '0;
    end else if (add_valid && add_member == sample_member) begin
      next_base = sum;
    end else begin
      next_base = sample_stored;
    end
  end

  // read the base
  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_member <= sample_member;
    add_load <= sample_load;
    add_base <= next_base;
  end

  // decode the written and the folded member
  always_comb begin
    write_select = '0;
    write_select[add_member] = add_valid;
  end

  always_comb begin
    fold_select = '0;
    fold_select[fold_member] = fold_take;
  end

  // set a restart flag by the fold and clear it by the next sample
  always_ff @(posedge clk) begin
    if (rst) begin
      restart <= '1;
    end else begin
      restart <= (restart & ~write_select) | fold_select;
    end
  end

  // gate each member's clock
  for (genvar m = 0; m < MEMBERS; m++) begin : g_member
    logic             member_clk;
    logic [ACC_W-1:0] value;

    wcmp_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_select[m]),
      .test_mode (test_mode),
      .gclk      (member_clk)
    );

    always_ff @(posedge member_clk) begin
      value <= sum;
    end

    assign accumulator[m] = value;
  end

  // Take the fold value, including a sample written at the same edge.
  always_ff @(posedge clk) begin
    if (fold_take) begin
      if (add_valid && add_member == fold_member) begin
        fold_value <= sum;
      end else begin
        fold_value <= fold_stored;
      end
    end
  end

endmodule
