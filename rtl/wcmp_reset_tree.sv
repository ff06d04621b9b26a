// Core reset distribution
module wcmp_reset_tree
  import wcmp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              rebalancer_rst_n,
  output logic              hub_rst_n,
  output logic              sequencer_rst_n,
  output logic              registers_rst_n,
  output logic              crossing_rst_n,
  output logic              counters_rst_n,
  output logic              ingress_rst_n
);

  logic released_n;
  logic synced_n;
  logic trunk_n;
  logic top_branch_n;

  // release through two edges
  wcmp_reset_sync u_release_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_out (released_n)
  );

  // Pass the released reset through two plain flops as well, so that its assertion also
  // reaches every later stage on a clock edge.
  wcmp_sync #(
    .WIDTH (1)
  ) u_assert_sync (
    .clk (clk),
    .d   (released_n),
    .q   (synced_n)
  );

  // Stage 5 is the trunk and stage 6 drives the partitions, which register it once more at
  // their port. The top's own units take a third register, so every register of the engine
  // leaves reset on edge 7 of the release and a request sampled on edge 8 is served.
  always_ff @(posedge clk) begin
    trunk_n <= synced_n;
  end

  // drive the partitions
  always_ff @(posedge clk) begin
    slice_rst_n <= {SLICES{trunk_n}};
    rebalancer_rst_n <= trunk_n;
    top_branch_n <= trunk_n;
  end

  // match the partitions' port register
  always_ff @(posedge clk) begin
    hub_rst_n <= top_branch_n;
    sequencer_rst_n <= top_branch_n;
    registers_rst_n <= top_branch_n;
    crossing_rst_n <= top_branch_n;
    counters_rst_n <= top_branch_n;
    ingress_rst_n <= top_branch_n;
  end

endmodule
