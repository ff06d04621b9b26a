// Per-lane lookup counters
module wcmp_counters
  import wcmp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [ENGINE_LANES-1:0] sts_lookup,
  input  logic [ENGINE_LANES-1:0] sts_subst,
  input  logic [3:0]              read_index,
  output logic [31:0]             read_data
);

  logic [ENGINE_LANES-1:0]       lookup_q;
  logic [ENGINE_LANES-1:0]       subst_q;
  logic [ENGINE_LANES-1:0][31:0] lookups;
  logic [ENGINE_LANES-1:0][31:0] substitutions;

  // register the slices' pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_q <= '0;
      subst_q <= '0;
    end else begin
      lookup_q <= sts_lookup;
      subst_q <= sts_subst;
    end
  end

  // count each lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookups <= '0;
      substitutions <= '0;
    end else begin
      for (int lane = 0; lane < ENGINE_LANES; lane++) begin
        if (lookup_q[lane]) begin
          lookups[lane] <= lookups[lane] + 32'd1;
        end
        if (subst_q[lane]) begin
          substitutions[lane] <= substitutions[lane] + 32'd1;
        end
      end
    end
  end

  // read one counter
  always_ff @(posedge clk) begin
    read_data <= read_index[3] ? substitutions[read_index[2:0]] : lookups[read_index[2:0]];
  end

endmodule
