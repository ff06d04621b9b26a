// Rebalancer partition
module wcmp_rebalancer
  import wcmp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [REB_SCAN_CHAINS-1:0] scan_in,
  output logic [REB_SCAN_CHAINS-1:0] scan_out,

  // load samples
  input  logic                  ld_valid,
  input  logic [MEMBER_W-1:0]   ld_member,
  input  logic [LOAD_W-1:0]     ld_load,

  // copy bus and requests
  input  logic                  cfg_valid,
  input  logic [RB_OP_W-1:0]    cfg_op,
  input  logic [CTL_ADDR_W-1:0] cfg_addr,
  input  logic [CTL_DATA_W-1:0] cfg_data,
  output logic                  rd_valid,
  output logic [63:0]           rd_data,
  output logic                  ready,

  // visits and moves
  output logic                  visit,
  output logic                  act_req,
  output logic [5:0]            act_word,
  input  logic                  act_valid,
  input  logic [63:0]           act_data,
  output logic                  cand_valid,
  output logic [BUCKET_W-1:0]   cand_bucket,
  output logic [MEMBER_W-1:0]   cand_member,
  input  logic                  cand_done,
  input  logic [1:0]            cand_result
);

  logic                  rst_n_q;
  logic                  rst;
  logic                  ld_valid_q;
  logic [MEMBER_W-1:0]   ld_member_q;
  logic [LOAD_W-1:0]     ld_load_q;
  logic                  cfg_valid_q;
  logic [RB_OP_W-1:0]    cfg_op_q;
  logic [CTL_ADDR_W-1:0] cfg_addr_q;
  logic [31:0]           cfg_data_q;
  logic                  act_valid_q;
  logic [63:0]           act_data_q;
  logic                  cand_done_q;
  logic                  enable;
  logic [23:0]           interval;
  logic [23:0]           tolerance;
  logic                  table_write;
  logic                  live_write;
  logic                  config_write;
  logic                  interval_write;
  logic                  state_request;
  logic                  fold_take;
  logic [MEMBER_W-1:0]   fold_member;
  logic [23:0]           fold_value;
  logic [MEMBER_W-1:0]   state_live_member;
  logic                  state_live;
  logic [MEMBER_W-1:0]   visit_live_member;
  logic                  visit_live;
  logic                  sums_clear;
  logic                  sums_add;
  logic [23:0]           sum_average;
  logic [7:0]            sum_weight;
  logic                  setup_start;
  logic                  band_start;
  logic                  rank_start;
  logic [MEMBER_W-1:0]   bands_member;
  logic [23:0]           bands_average;
  logic [7:0]            bands_weight;
  logic [1:0]            bands_band;
  logic                  bands_live;
  logic                  bands_done;
  logic [1:0]            bands_result;
  logic                  select_clear;
  logic                  source_valid;
  logic [MEMBER_W-1:0]   source;
  logic                  target_valid;
  logic [MEMBER_W-1:0]   target;
  logic                  lock;
  logic                  visit_command;
  logic                  visit_rank;
  logic [MEMBER_W-1:0]   visit_member;
  logic                  visit_ack;
  logic [BUCKET_W-1:0]   group_base;
  logic [COUNT_W-1:0]    group_count;
  logic                  walk_busy;
  logic                  bands_updated;
  logic                  map_request;
  logic [8:0]            map_word;
  logic                  map_valid;
  logic [63:0]           map_data;

  // Chains are stitched in layout.
  assign scan_out = '0;

  // register the reset once
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = !rst_n_q;

  // register the ports
  always_ff @(posedge clk) begin
    if (rst) begin
      ld_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      act_valid_q <= 1'b0;
      cand_done_q <= 1'b0;
    end else begin
      ld_valid_q <= ld_valid;
      cfg_valid_q <= cfg_valid;
      act_valid_q <= act_valid;
      cand_done_q <= cand_done;
    end
  end

  always_ff @(posedge clk) begin
    ld_member_q <= ld_member;
    ld_load_q <= ld_load;
    cfg_op_q <= cfg_op;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data[31:0];
    act_data_q <= act_data;
  end

  // decode the copy bus
  assign table_write = cfg_valid_q && cfg_op_q == RB_TABLE_WR;
  assign live_write = cfg_valid_q && cfg_op_q == RB_LIVE_WR;
  assign config_write = cfg_valid_q && cfg_op_q == RB_CONFIG_WR;
  assign interval_write = config_write && cfg_addr_q == RB_CFG_INTERVAL;
  assign state_request = cfg_valid_q
                         && (cfg_op_q == RB_WEIGHT_WR || cfg_op_q == RB_DESC_WR || cfg_op_q == RB_MEMBER_RD);

  // hold the configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      interval <= '0;
      tolerance <= '0;
    end else if (config_write) begin
      case (cfg_addr_q)
        RB_CFG_CTRL: enable <= cfg_data_q[0];
        RB_CFG_INTERVAL: interval <= cfg_data_q[23:0];
        RB_CFG_TOLERANCE: tolerance <= cfg_data_q[23:0];
        default: begin
        end
      endcase
    end
  end

  wcmp_accumulators u_accumulators (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .sample_valid  (ld_valid_q),
    .sample_member (ld_member_q),
    .sample_load   (ld_load_q),
    .fold_take     (fold_take),
    .fold_member   (fold_member),
    .fold_value    (fold_value)
  );

  wcmp_live_mask u_live_mask (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .write_valid  (live_write),
    .write_word   (cfg_addr_q[2:0]),
    .write_bits   (cfg_data_q[31:0]),
    .state_member (state_live_member),
    .state_live   (state_live),
    .visit_member (visit_live_member),
    .visit_live   (visit_live)
  );

  wcmp_member_state u_member_state (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .interval       (interval),
    .interval_write (interval_write),
    .request_valid  (state_request),
    .request_op     (cfg_op_q),
    .request_member (cfg_addr_q[7:0]),
    .request_data   (cfg_data_q[24:0]),
    .read_valid     (rd_valid),
    .read_data      (rd_data),
    .ready          (ready),
    .fold_take      (fold_take),
    .fold_member    (fold_member),
    .fold_value     (fold_value),
    .live_member    (state_live_member),
    .live           (state_live),
    .sums_clear     (sums_clear),
    .sums_add       (sums_add),
    .sum_average    (sum_average),
    .sum_weight     (sum_weight),
    .setup_start    (setup_start),
    .band_start     (band_start),
    .rank_start     (rank_start),
    .bands_member   (bands_member),
    .bands_average  (bands_average),
    .bands_weight   (bands_weight),
    .bands_band     (bands_band),
    .bands_live     (bands_live),
    .bands_done     (bands_done),
    .bands_result   (bands_result),
    .visit_lock     (lock),
    .visit_command  (visit_command),
    .visit_rank     (visit_rank),
    .visit_member   (visit_member),
    .visit_ack      (visit_ack),
    .group_base     (group_base),
    .group_count    (group_count),
    .walk_busy      (walk_busy),
    .bands_updated  (bands_updated)
  );

  wcmp_bands u_bands (
    .clk          (clk),
    .rst          (rst),
    .tolerance    (tolerance),
    .sums_clear   (sums_clear),
    .sums_add     (sums_add),
    .sum_average  (sum_average),
    .sum_weight   (sum_weight),
    .setup_start  (setup_start),
    .band_start   (band_start),
    .rank_start   (rank_start),
    .member       (bands_member),
    .average      (bands_average),
    .weight       (bands_weight),
    .band         (bands_band),
    .live         (bands_live),
    .done         (bands_done),
    .band_result  (bands_result),
    .select_clear (select_clear),
    .source_valid (source_valid),
    .source       (source),
    .target_valid (target_valid),
    .target       (target)
  );

  wcmp_shadow_map u_shadow_map (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_valid  (table_write),
    .write_bucket (cfg_addr_q),
    .write_member (cfg_data_q[7:0]),
    .read_request (map_request),
    .read_word    (map_word),
    .read_valid   (map_valid),
    .read_data    (map_data)
  );

  wcmp_group_visit u_group_visit (
    .clk           (clk),
    .rst           (rst),
    .enable        (enable),
    .bands_updated (bands_updated),
    .state_command (visit_command),
    .state_rank    (visit_rank),
    .state_member  (visit_member),
    .state_ack     (visit_ack),
    .group_base    (group_base),
    .group_count   (group_count),
    .lock          (lock),
    .walk_busy     (walk_busy),
    .select_clear  (select_clear),
    .source_valid  (source_valid),
    .source        (source),
    .target_valid  (target_valid),
    .target        (target),
    .map_request   (map_request),
    .map_word      (map_word),
    .map_valid     (map_valid),
    .map_data      (map_data),
    .live_member   (visit_live_member),
    .live          (visit_live),
    .visit         (visit),
    .act_req       (act_req),
    .act_word      (act_word),
    .act_valid     (act_valid_q),
    .act_data      (act_data_q),
    .cand_valid    (cand_valid),
    .cand_bucket   (cand_bucket),
    .cand_member   (cand_member),
    .cand_done     (cand_done_q)
  );

endmodule
