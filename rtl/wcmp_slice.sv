// Lookup slice
module wcmp_slice
  import wcmp_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out,

  // lane 0
  input  logic                  lk0_req_valid,
  input  logic [KEY_W-1:0]      lk0_req_key,
  input  logic [GROUP_W-1:0]    lk0_req_group,
  input  logic [TAG_W-1:0]      lk0_req_tag,
  output logic                  lk0_rsp_valid,
  output logic [MEMBER_W-1:0]   lk0_rsp_member,
  output logic [TAG_W-1:0]      lk0_rsp_tag,
  output logic [STATUS_W-1:0]   lk0_rsp_status,

  // lane 1
  input  logic                  lk1_req_valid,
  input  logic [KEY_W-1:0]      lk1_req_key,
  input  logic [GROUP_W-1:0]    lk1_req_group,
  input  logic [TAG_W-1:0]      lk1_req_tag,
  output logic                  lk1_rsp_valid,
  output logic [MEMBER_W-1:0]   lk1_rsp_member,
  output logic [TAG_W-1:0]      lk1_rsp_tag,
  output logic [STATUS_W-1:0]   lk1_rsp_status,

  // control bus
  input  logic                  ctl_valid,
  input  logic [CTL_OP_W-1:0]   ctl_op,
  input  logic [CTL_ADDR_W-1:0] ctl_addr,
  input  logic [CTL_DATA_W-1:0] ctl_data,

  // status return
  output logic                  sts_veto,
  output logic                  sts_act_valid,
  output logic [63:0]           sts_act_data,
  output logic                  sts_table_wr,
  output logic [1:0]            sts_lookup,
  output logic [1:0]            sts_subst
);

  // port register for the reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // chains are stitched in layout
  assign scan_out = '0;

  // decode the control bus
  logic op_table;
  logic op_desc;
  logic op_live;
  logic op_read;
  logic op_clear;
  logic op_lock;
  logic op_decide;
  logic op_write;

  assign op_table = ctl_valid & (ctl_op == CTL_TABLE_WR);
  assign op_desc = ctl_valid & (ctl_op == CTL_DESC_WR);
  assign op_live = ctl_valid & (ctl_op == CTL_LIVE_WR);
  assign op_read = ctl_valid & (ctl_op == CTL_ACT_RD);
  assign op_clear = ctl_valid & (ctl_op == CTL_EPOCH_CLR);
  assign op_lock = ctl_valid & (ctl_op == CTL_LOCK);
  assign op_decide = ctl_valid & (ctl_op == CTL_DECIDE);
  assign op_write = op_table | op_desc | op_live | op_lock;

  // write operands, also the move register
  logic write_clk;
  logic [CTL_ADDR_W-1:0] write_address;
  logic [CTL_DATA_W-1:0] write_data;
  logic [7:0] write_byte;
  logic [63:0] bucket_bit;

  wcmp_clock_gate u_gate_write (
    .clk       (clk),
    .enable    (op_write),
    .test_mode (test_mode),
    .gclk      (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= ctl_addr;
    write_data <= ctl_data;
    write_byte <= 8'd1 << ctl_addr[2:0];
    bucket_bit <= 64'd1 << ctl_addr[5:0];
  end

  // Give each lane its own copy of the address, because one register
  // driving both lanes' macros and bucket compares missed the clock.
  logic [CTL_ADDR_W-1:0] lane_address [2];

  always_ff @(posedge write_clk) begin
    lane_address[0] <= ctl_addr;
    lane_address[1] <= ctl_addr;
  end

  // enables, one cycle each
  logic [3:0] table_write;
  logic [1:0] desc_write;
  logic live_write;
  logic epoch_clear;
  logic commit_write;
  logic activity_read;
  logic read_pending_1;
  logic read_pending_2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_write <= '0;
      desc_write <= '0;
      live_write <= 1'b0;
      epoch_clear <= 1'b0;
      commit_write <= 1'b0;
      activity_read <= 1'b0;
      read_pending_1 <= 1'b0;
      read_pending_2 <= 1'b0;
    end else begin
      if (op_table) begin
        table_write <= 4'd1 << ctl_addr[11:10];
      end else if (op_decide & ctl_data[0]) begin
        table_write <= 4'd1 << write_address[11:10];
      end else begin
        table_write <= '0;
      end
      desc_write[0] <= op_desc & ~ctl_addr[7];
      desc_write[1] <= op_desc & ctl_addr[7];
      live_write <= op_live;
      epoch_clear <= op_clear;
      commit_write <= op_decide & ctl_data[0];
      activity_read <= op_read | op_lock;
      read_pending_1 <= op_read;
      read_pending_2 <= read_pending_1;
    end
  end

  // activity read address, the move reads bucket B's word
  logic [5:0] activity_word;

  always_ff @(posedge clk) begin
    if (op_read) begin
      activity_word <= ctl_addr[5:0];
    end else if (op_lock) begin
      activity_word <= ctl_addr[11:6];
    end
  end

  // live mask, eight banks of 32
  logic [MEMBERS-1:0] live;

  for (genvar b = 0; b < 8; b++) begin : g_live
    logic bank_clk;
    logic [31:0] bank;

    wcmp_clock_gate u_gate_live (
      .clk       (clk),
      .enable    (~reset_n | (live_write & write_byte[b])),
      .test_mode (test_mode),
      .gclk      (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (!reset_n) begin
        bank <= '0;
      end else begin
        bank <= write_data[31:0];
      end
    end

    assign live[32*b +: 32] = bank;
  end

  // move phases after LOCK
  logic [6:1] phase;
  logic move_commit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= '0;
      move_commit <= 1'b0;
    end else begin
      phase <= {phase[5:1], op_lock};
      if (op_decide) begin
        move_commit <= ctl_data[0];
      end
    end
  end

  // lanes
  logic [1:0] sampled;
  logic [1:0] move_match;
  logic [63:0] activity_data [2];
  logic [1:0] activity_stale;
  logic [1:0] rsp_valid;
  logic [STATUS_W-1:0] rsp_status [2];

  wcmp_lane u_lane0 (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .req_valid      (lk0_req_valid),
    .req_key        (lk0_req_key),
    .req_group      (lk0_req_group),
    .req_tag        (lk0_req_tag),
    .rsp_valid      (rsp_valid[0]),
    .rsp_member     (lk0_rsp_member),
    .rsp_tag        (lk0_rsp_tag),
    .rsp_status     (rsp_status[0]),
    .sampled        (sampled[0]),
    .table_write    (table_write),
    .table_row      (lane_address[0][9:3]),
    .table_member   (write_data[MEMBER_W-1:0]),
    .table_byte     (write_byte),
    .desc_write     (desc_write),
    .desc_row       (lane_address[0][6:0]),
    .desc_data      (write_data[DESC_W-1:0]),
    .live           (live),
    .epoch_clear    (epoch_clear),
    .activity_read  (activity_read),
    .activity_word  (activity_word),
    .activity_data  (activity_data[0]),
    .activity_stale (activity_stale[0]),
    .move_bucket    (lane_address[0]),
    .move_member    (write_data[MEMBER_W-1:0]),
    .move_late      (|phase[6:3]),
    .move_commit    (move_commit),
    .move_match     (move_match[0])
  );

  assign lk0_rsp_valid = rsp_valid[0];
  assign lk0_rsp_status = rsp_status[0];

  if (LANES == 2) begin : g_lane1
    wcmp_lane u_lane1 (
      .clk            (clk),
      .rst_n          (reset_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .req_valid      (lk1_req_valid),
      .req_key        (lk1_req_key),
      .req_group      (lk1_req_group),
      .req_tag        (lk1_req_tag),
      .rsp_valid      (rsp_valid[1]),
      .rsp_member     (lk1_rsp_member),
      .rsp_tag        (lk1_rsp_tag),
      .rsp_status     (rsp_status[1]),
      .sampled        (sampled[1]),
      .table_write    (table_write),
      .table_row      (lane_address[1][9:3]),
      .table_member   (write_data[MEMBER_W-1:0]),
      .table_byte     (write_byte),
      .desc_write     (desc_write),
      .desc_row       (lane_address[1][6:0]),
      .desc_data      (write_data[DESC_W-1:0]),
      .live           (live),
      .epoch_clear    (epoch_clear),
      .activity_read  (activity_read),
      .activity_word  (activity_word),
      .activity_data  (activity_data[1]),
      .activity_stale (activity_stale[1]),
      .move_bucket    (lane_address[1]),
      .move_member    (write_data[MEMBER_W-1:0]),
      .move_late      (|phase[6:3]),
      .move_commit    (move_commit),
      .move_match     (move_match[1])
    );
  end else begin : g_lane1_off
    assign rsp_valid[1] = 1'b0;
    assign lk1_rsp_member = '0;
    assign lk1_rsp_tag = '0;
    assign rsp_status[1] = '0;
    assign sampled[1] = 1'b0;
    assign activity_data[1] = '0;
    assign activity_stale[1] = 1'b1;
    assign move_match[1] = 1'b0;
  end

  assign lk1_rsp_valid = rsp_valid[1];
  assign lk1_rsp_status = rsp_status[1];

  // activity words of both lanes, stale words read as zero
  logic [63:0] activity_word_data;
  logic [63:0] activity_lane0;
  logic [63:0] activity_lane1;

  assign activity_lane0 = activity_data[0] & {64{~activity_stale[0]}};
  assign activity_lane1 = activity_data[1] & {64{~activity_stale[1]}};
  assign activity_word_data = activity_lane0 | activity_lane1;

  logic activity_bit;

  // activity bit of bucket B, its select decoded at LOCK to keep the read path short
  assign activity_bit = |(activity_word_data & bucket_bit);

  // sticky veto, window closes at T+3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_veto <= 1'b0;
    end else if (op_lock) begin
      sts_veto <= 1'b0;
    end else if ((phase[1] | phase[2]) & (|move_match)) begin
      sts_veto <= 1'b1;
    end else if (phase[2] & activity_bit) begin
      sts_veto <= 1'b1;
    end
  end

  // status return
  logic read_clk;

  wcmp_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (read_pending_2),
    .test_mode (test_mode),
    .gclk      (read_clk)
  );

  always_ff @(posedge read_clk) begin
    sts_act_data <= activity_word_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_act_valid <= 1'b0;
      sts_table_wr <= 1'b0;
      sts_lookup <= '0;
      sts_subst <= '0;
    end else begin
      sts_act_valid <= read_pending_2;
      sts_table_wr <= commit_write;
      sts_lookup <= sampled;
      sts_subst[0] <= rsp_valid[0] & (rsp_status[0] != STATUS_HIT);
      sts_subst[1] <= rsp_valid[1] & (rsp_status[1] != STATUS_HIT);
    end
  end

endmodule
