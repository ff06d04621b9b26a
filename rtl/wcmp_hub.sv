// Move hub and slice bus
module wcmp_hub
  import wcmp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              checks_n,

  // bus issue from the sequencer
  input  logic                              issue_ctl,
  input  logic                              issue_cfg,
  input  logic [CTL_OP_W-1:0]               issue_ctl_op,
  input  logic [RB_OP_W-1:0]                issue_cfg_op,
  input  logic [BUCKET_W-1:0]               issue_addr,
  input  logic [CTL_DATA_W-1:0]             issue_data,
  input  logic                              issue_for_rebalancer,
  input  logic                              cand_clear,

  // moves
  input  logic                              move_start,
  input  logic                              move_stale,
  input  logic [BUCKET_W-1:0]               move_bucket,
  input  logic [MEMBER_W-1:0]               move_member,
  input  logic                              move_from_rebalancer,
  output logic                              move_done,
  output logic                              cand_ok,
  output logic                              act_done,
  output logic [63:0]                       act_data,

  // slice control bus and status return
  output logic [SLICES-1:0]                 ctl_valid,
  output logic [SLICES-1:0][CTL_OP_W-1:0]   ctl_op,
  output logic [SLICES-1:0][CTL_ADDR_W-1:0] ctl_addr,
  output logic [SLICES-1:0][CTL_DATA_W-1:0] ctl_data,
  input  logic [SLICES-1:0]                 sts_veto,
  input  logic [SLICES-1:0]                 sts_act_valid,
  input  logic [SLICES-1:0][63:0]           sts_act_data,
  input  logic [SLICES-1:0]                 sts_table_wr,

  // rebalancer
  output logic                              cfg_valid,
  output logic [RB_OP_W-1:0]                cfg_op,
  output logic [CTL_ADDR_W-1:0]             cfg_addr,
  output logic [CTL_DATA_W-1:0]             cfg_data,
  output logic                              rb_act_valid,
  output logic [63:0]                       rb_act_data,
  input  logic                              rb_visit,
  output logic                              cand_done,
  output logic [1:0]                        cand_result,

  // status registers
  output logic [31:0]                       move_status,
  output logic [31:0]                       move_count
);

  // Edges of a move after LOCK leaves the hub on edge T. The step count is k in the cycle
  // after edge T+k.
  localparam logic [3:0] STEP_DECIDE = 4'd4;
  localparam logic [3:0] STEP_WRITE_FIRST = 4'd5;
  localparam logic [3:0] STEP_LAST = 4'd10;

  logic [SLICES-1:0]       veto_q;
  logic [SLICES-1:0]       act_valid_q;
  logic [SLICES-1:0][63:0] act_data_q;
  logic [SLICES-1:0]       table_wr_q;
  logic [63:0]             act_word;
  logic                    act_for_rebalancer;
  logic                    move_active;
  logic [3:0]              move_step;
  logic                    move_rebalancer;
  logic [BUCKET_W-1:0]     move_bucket_q;
  logic [MEMBER_W-1:0]     move_member_q;
  logic                    move_commit;
  logic                    write_seen;
  logic                    decide;
  logic                    commit;
  logic                    commit_clear;
  logic                    status_committed;
  logic                    status_vetoed;
  logic                    status_stale;
  logic [3:0]              status_lock_write;
  logic [BUCKET_W-1:0]     status_bucket;
  logic [MEMBER_W-1:0]     status_member;
  logic [15:0]             commit_count;
  logic [15:0]             veto_count;
  logic                    bus_valid;
  logic [CTL_OP_W-1:0]     bus_op;
  logic [CTL_ADDR_W-1:0]   bus_addr;
  logic [CTL_DATA_W-1:0]   bus_data;

  // register the status return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      veto_q <= '0;
      act_valid_q <= '0;
      table_wr_q <= '0;
    end else begin
      veto_q <= sts_veto;
      act_valid_q <= sts_act_valid;
      table_wr_q <= sts_table_wr;
    end
  end

  always_ff @(posedge clk) begin
    act_data_q <= sts_act_data;
  end

  // OR the activity words of the four slices
  always_comb begin
    act_word = '0;
    for (int s = 0; s < SLICES; s++) begin
      act_word = act_word | (act_data_q[s] & {64{act_valid_q[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_done <= 1'b0;
      rb_act_valid <= 1'b0;
      act_for_rebalancer <= 1'b0;
    end else begin
      act_done <= |act_valid_q;
      rb_act_valid <= |act_valid_q && act_for_rebalancer;
      if (issue_ctl && issue_ctl_op == CTL_ACT_RD) begin
        act_for_rebalancer <= issue_for_rebalancer;
      end
    end
  end

  always_ff @(posedge clk) begin
    act_data <= act_word;
  end

  assign rb_act_data = act_data;

  // decide from the veto registers, final since edge T+3
  assign decide = move_active && move_step == STEP_DECIDE;
  assign commit = veto_q == '0;
  assign move_done = move_active && move_step == STEP_LAST;

  // step through the move
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_active <= 1'b0;
      move_step <= '0;
    end else if (move_start) begin
      move_active <= 1'b1;
      move_step <= '0;
    end else if (move_done) begin
      move_active <= 1'b0;
    end else if (move_active) begin
      move_step <= move_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (move_start) begin
      move_rebalancer <= move_from_rebalancer;
      move_bucket_q <= move_bucket;
      move_member_q <= move_member;
    end
    if (decide) begin
      move_commit <= commit;
    end
  end

  // take LOCK and DECIDE from the move, the rest from the sequencer
  always_comb begin
    bus_valid = move_start || decide || issue_ctl;
    bus_op = issue_ctl_op;
    bus_addr = issue_addr;
    bus_data = issue_data;
    if (move_start) begin
      bus_op = CTL_LOCK;
      bus_addr = move_bucket;
      bus_data = {26'd0, move_member};
    end else if (decide) begin
      bus_op = CTL_DECIDE;
      bus_addr = move_bucket_q;
      bus_data = {33'd0, commit};
    end
  end

  // Keep one bus register per slice, wired straight to that slice's port registers with no
  // register between, so that all four slices act on the edges of the move table.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid <= '0;
    end else begin
      ctl_valid <= {SLICES{bus_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid) begin
      ctl_op <= {SLICES{bus_op}};
      ctl_addr <= {SLICES{bus_addr}};
      ctl_data <= {SLICES{bus_data}};
    end
  end

  // copy writes to the rebalancer, and a committed move with its decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= (decide && commit) || issue_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      cfg_op <= RB_TABLE_WR;
      cfg_addr <= move_bucket_q;
      cfg_data <= {26'd0, move_member_q};
    end else if (issue_cfg) begin
      cfg_op <= issue_cfg_op;
      cfg_addr <= issue_addr;
      cfg_data <= issue_data;
    end
  end

  // Clear the candidate on a committed software move too, because that move rewrites a
  // bucket of the shadow map.
  assign commit_clear = decide && commit && !move_rebalancer;

  // keep the candidate valid bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_ok <= 1'b0;
    end else if (cand_clear || commit_clear || cand_done) begin
      cand_ok <= 1'b0;
    end else if (rb_visit) begin
      cand_ok <= 1'b1;
    end
  end

  // answer the rebalancer's candidate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_done <= 1'b0;
      cand_result <= MOVE_COMMITTED;
    end else begin
      cand_done <= move_stale || (move_done && move_rebalancer);
      if (move_stale) begin
        cand_result <= MOVE_STALE;
      end else if (move_done) begin
        cand_result <= move_commit ? MOVE_COMMITTED : MOVE_VETOED;
      end
    end
  end

  // Measure LOCK to table write from the slices' own report. The input register adds one
  // cycle, which is taken off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
      status_lock_write <= '0;
    end else if (move_start) begin
      write_seen <= 1'b0;
    end else if (move_active && move_step >= STEP_WRITE_FIRST && |table_wr_q && !write_seen) begin
      write_seen <= 1'b1;
      status_lock_write <= move_step - 4'd1;
    end
  end

  // record the last move
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_committed <= 1'b0;
      status_vetoed <= 1'b0;
      status_stale <= 1'b0;
      status_bucket <= '0;
      status_member <= '0;
      commit_count <= '0;
      veto_count <= '0;
    end else if (move_start || move_stale) begin
      status_committed <= 1'b0;
      status_vetoed <= 1'b0;
      status_stale <= move_stale;
      status_bucket <= move_bucket;
      status_member <= move_member;
    end else if (decide) begin
      status_committed <= commit;
      status_vetoed <= !commit;
      if (commit) begin
        commit_count <= commit_count + 16'd1;
      end else begin
        veto_count <= veto_count + 16'd1;
      end
    end
  end

  assign move_status = {4'd0, status_member, status_bucket, status_lock_write, move_active, status_stale,
                        status_vetoed, status_committed};
  assign move_count = {veto_count, commit_count};

  // Check the move table on the bus: LOCK, four quiet edges, DECIDE, six quiet edges.
  // The checks also wait for the engine's reset pin, because from a random power-up state the
  // hub's own reset register can read high for the edges before the reset reaches it.
  for (genvar k = 1; k <= 6; k++) begin : g_move_table
    if (k <= 4) begin : g_lock
      lock_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_n !== 1'b1)
        $past(ctl_valid[0] && ctl_op[0] == CTL_LOCK, k) |-> !ctl_valid[0]);
    end else if (k == 5) begin : g_decide
      decide_on_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_n !== 1'b1)
        $past(ctl_valid[0] && ctl_op[0] == CTL_LOCK, k) |-> ctl_valid[0] && ctl_op[0] == CTL_DECIDE);
    end
    decide_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_n !== 1'b1)
      $past(ctl_valid[0] && ctl_op[0] == CTL_DECIDE, k) |-> !ctl_valid[0]);
  end

  // check that the four slices report together
  slices_agree: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_n !== 1'b1)
    (act_valid_q == '0 || act_valid_q == '1) && (table_wr_q == '0 || table_wr_q == '1));

endmodule
