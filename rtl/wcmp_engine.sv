// Engine top level
module wcmp_engine
  import wcmp_pkg::*;
(
  // clocks and resets
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pclk,
  input  logic                          presetn,

  // lookup lanes
  input  logic                          lk00_req_valid,
  input  logic [KEY_W-1:0]              lk00_req_key,
  input  logic [GROUP_W-1:0]            lk00_req_group,
  input  logic [TAG_W-1:0]              lk00_req_tag,
  output logic                          lk00_rsp_valid,
  output logic [MEMBER_W-1:0]           lk00_rsp_member,
  output logic [TAG_W-1:0]              lk00_rsp_tag,
  output logic [STATUS_W-1:0]           lk00_rsp_status,
  input  logic                          lk01_req_valid,
  input  logic [KEY_W-1:0]              lk01_req_key,
  input  logic [GROUP_W-1:0]            lk01_req_group,
  input  logic [TAG_W-1:0]              lk01_req_tag,
  output logic                          lk01_rsp_valid,
  output logic [MEMBER_W-1:0]           lk01_rsp_member,
  output logic [TAG_W-1:0]              lk01_rsp_tag,
  output logic [STATUS_W-1:0]           lk01_rsp_status,
  input  logic                          lk10_req_valid,
  input  logic [KEY_W-1:0]              lk10_req_key,
  input  logic [GROUP_W-1:0]            lk10_req_group,
  input  logic [TAG_W-1:0]              lk10_req_tag,
  output logic                          lk10_rsp_valid,
  output logic [MEMBER_W-1:0]           lk10_rsp_member,
  output logic [TAG_W-1:0]              lk10_rsp_tag,
  output logic [STATUS_W-1:0]           lk10_rsp_status,
  input  logic                          lk11_req_valid,
  input  logic [KEY_W-1:0]              lk11_req_key,
  input  logic [GROUP_W-1:0]            lk11_req_group,
  input  logic [TAG_W-1:0]              lk11_req_tag,
  output logic                          lk11_rsp_valid,
  output logic [MEMBER_W-1:0]           lk11_rsp_member,
  output logic [TAG_W-1:0]              lk11_rsp_tag,
  output logic [STATUS_W-1:0]           lk11_rsp_status,
  input  logic                          lk20_req_valid,
  input  logic [KEY_W-1:0]              lk20_req_key,
  input  logic [GROUP_W-1:0]            lk20_req_group,
  input  logic [TAG_W-1:0]              lk20_req_tag,
  output logic                          lk20_rsp_valid,
  output logic [MEMBER_W-1:0]           lk20_rsp_member,
  output logic [TAG_W-1:0]              lk20_rsp_tag,
  output logic [STATUS_W-1:0]           lk20_rsp_status,
  input  logic                          lk21_req_valid,
  input  logic [KEY_W-1:0]              lk21_req_key,
  input  logic [GROUP_W-1:0]            lk21_req_group,
  input  logic [TAG_W-1:0]              lk21_req_tag,
  output logic                          lk21_rsp_valid,
  output logic [MEMBER_W-1:0]           lk21_rsp_member,
  output logic [TAG_W-1:0]              lk21_rsp_tag,
  output logic [STATUS_W-1:0]           lk21_rsp_status,
  input  logic                          lk30_req_valid,
  input  logic [KEY_W-1:0]              lk30_req_key,
  input  logic [GROUP_W-1:0]            lk30_req_group,
  input  logic [TAG_W-1:0]              lk30_req_tag,
  output logic                          lk30_rsp_valid,
  output logic [MEMBER_W-1:0]           lk30_rsp_member,
  output logic [TAG_W-1:0]              lk30_rsp_tag,
  output logic [STATUS_W-1:0]           lk30_rsp_status,
  input  logic                          lk31_req_valid,
  input  logic [KEY_W-1:0]              lk31_req_key,
  input  logic [GROUP_W-1:0]            lk31_req_group,
  input  logic [TAG_W-1:0]              lk31_req_tag,
  output logic                          lk31_rsp_valid,
  output logic [MEMBER_W-1:0]           lk31_rsp_member,
  output logic [TAG_W-1:0]              lk31_rsp_tag,
  output logic [STATUS_W-1:0]           lk31_rsp_status,

  // load samples
  input  logic                          ld_valid,
  input  logic [MEMBER_W-1:0]           ld_member,
  input  logic [LOAD_W-1:0]             ld_load,

  // APB3
  input  logic [11:0]                   apb_paddr,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  // test
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out
);

  localparam int REB_SCAN_BASE = SLICES * SLICE_SCAN_CHAINS;
  localparam int TOP_SCAN_BASE = REB_SCAN_BASE + REB_SCAN_CHAINS;
  localparam int TOP_SCAN_ALL = TOP_SCAN_CHAINS + PCLK_SCAN_CHAINS;

  logic [SLICES-1:0]                 slice_rst_n;
  logic                              rebalancer_rst_n;
  logic                              hub_rst_n;
  logic                              sequencer_rst_n;
  logic                              registers_rst_n;
  logic                              crossing_rst_n;
  logic                              counters_rst_n;
  logic                              ingress_rst_n;
  logic                              prst_n;

  logic                              req_start;
  logic                              req_abort;
  logic                              req_write;
  logic [11:0]                       req_addr;
  logic [31:0]                       req_wdata;
  logic                              req_idle;
  logic                              req_done;
  logic [31:0]                       req_rdata;
  logic                              core_hold;
  logic                              core_ready_pclk;
  logic                              core_in_reset_pclk;

  logic                              cmd_valid;
  logic                              cmd_write;
  logic [11:0]                       cmd_addr;
  logic [31:0]                       cmd_wdata;
  logic                              cmd_done;
  logic [31:0]                       cmd_rdata;

  logic                              op_start;
  logic [CMD_CODE_W-1:0]             op_code;
  logic [BUCKET_W-1:0]               op_addr;
  logic [31:0]                       op_data0;
  logic [15:0]                       op_data1;
  logic                              op_done;
  logic                              result_valid;
  logic [63:0]                       result_data;
  logic [31:0]                       epoch_length;
  logic                              epoch_write;
  logic [31:0]                       move_status;
  logic [31:0]                       move_count;
  logic [3:0]                        counter_index;
  logic [31:0]                       counter_data;

  logic                              issue_ctl;
  logic                              issue_cfg;
  logic [CTL_OP_W-1:0]               issue_ctl_op;
  logic [RB_OP_W-1:0]                issue_cfg_op;
  logic [BUCKET_W-1:0]               issue_addr;
  logic [CTL_DATA_W-1:0]             issue_data;
  logic                              issue_for_rebalancer;
  logic                              cand_clear;
  logic                              move_start;
  logic                              move_stale;
  logic [BUCKET_W-1:0]               move_bucket;
  logic [MEMBER_W-1:0]               move_member;
  logic                              move_from_rebalancer;
  logic                              move_done;
  logic                              cand_ok;
  logic                              act_done;
  logic [63:0]                       act_data;

  logic [SLICES-1:0]                 ctl_valid;
  logic [SLICES-1:0][CTL_OP_W-1:0]   ctl_op;
  logic [SLICES-1:0][CTL_ADDR_W-1:0] ctl_addr;
  logic [SLICES-1:0][CTL_DATA_W-1:0] ctl_data;
  logic [SLICES-1:0]                 sts_veto;
  logic [SLICES-1:0]                 sts_act_valid;
  logic [SLICES-1:0][63:0]           sts_act_data;
  logic [SLICES-1:0]                 sts_table_wr;
  logic [SLICES-1:0][1:0]            sts_lookup;
  logic [SLICES-1:0][1:0]            sts_subst;

  logic                              rb_ld_valid;
  logic [MEMBER_W-1:0]               rb_ld_member;
  logic [LOAD_W-1:0]                 rb_ld_load;
  logic                              cfg_valid;
  logic [RB_OP_W-1:0]                cfg_op;
  logic [CTL_ADDR_W-1:0]             cfg_addr;
  logic [CTL_DATA_W-1:0]             cfg_data;
  logic                              rb_rd_valid;
  logic [63:0]                       rb_rd_data;
  logic                              rb_ready;
  logic                              rb_visit;
  logic                              rb_act_req;
  logic [5:0]                        rb_act_word;
  logic                              rb_act_valid;
  logic [63:0]                       rb_act_data;
  logic                              rb_cand_valid;
  logic [BUCKET_W-1:0]               rb_cand_bucket;
  logic [MEMBER_W-1:0]               rb_cand_member;
  logic                              cand_done;
  logic [1:0]                        cand_result;
  logic                              unused_scan_in;

  // distribute the core reset
  wcmp_reset_tree u_reset_tree (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_rst_n      (slice_rst_n),
    .rebalancer_rst_n (rebalancer_rst_n),
    .hub_rst_n        (hub_rst_n),
    .sequencer_rst_n  (sequencer_rst_n),
    .registers_rst_n  (registers_rst_n),
    .crossing_rst_n   (crossing_rst_n),
    .counters_rst_n   (counters_rst_n),
    .ingress_rst_n    (ingress_rst_n)
  );

  // synchronize the APB reset
  wcmp_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .rst_n_out (prst_n)
  );

  // serve the APB
  wcmp_apb u_apb (
    .pclk               (pclk),
    .prst_n             (prst_n),
    .rst_n              (rst_n),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .req_start          (req_start),
    .req_abort          (req_abort),
    .req_write          (req_write),
    .req_addr          (req_addr),
    .req_wdata          (req_wdata),
    .req_idle           (req_idle),
    .req_done           (req_done),
    .req_rdata          (req_rdata),
    .core_hold          (core_hold),
    .core_ready_pclk    (core_ready_pclk),
    .core_in_reset_pclk (core_in_reset_pclk)
  );

  // cross to the core
  wcmp_crossing u_crossing (
    .pclk               (pclk),
    .prst_n             (prst_n),
    .test_mode          (test_mode),
    .req_start          (req_start),
    .req_abort          (req_abort),
    .req_write          (req_write),
    .req_addr          (req_addr),
    .req_wdata          (req_wdata),
    .req_idle           (req_idle),
    .req_done           (req_done),
    .req_rdata          (req_rdata),
    .core_hold          (core_hold),
    .core_ready_pclk    (core_ready_pclk),
    .core_in_reset_pclk (core_in_reset_pclk),
    .clk                (clk),
    .rst_n              (crossing_rst_n),
    .rebalancer_ready   (rb_ready),
    .cmd_valid          (cmd_valid),
    .cmd_write          (cmd_write),
    .cmd_addr          (cmd_addr),
    .cmd_wdata          (cmd_wdata),
    .cmd_done           (cmd_done),
    .cmd_rdata          (cmd_rdata)
  );

  // hold the core registers
  wcmp_registers u_registers (
    .clk           (clk),
    .rst_n         (registers_rst_n),
    .test_mode     (test_mode),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .cmd_done      (cmd_done),
    .cmd_rdata     (cmd_rdata),
    .op_start      (op_start),
    .op_code       (op_code),
    .op_addr       (op_addr),
    .op_data0      (op_data0),
    .op_data1      (op_data1),
    .op_done       (op_done),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .epoch_length  (epoch_length),
    .epoch_write   (epoch_write),
    .move_status   (move_status),
    .move_count    (move_count),
    .counter_index (counter_index),
    .counter_data  (counter_data)
  );

  // sequence the control bus
  wcmp_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (sequencer_rst_n),
    .op_start             (op_start),
    .op_code              (op_code),
    .op_addr              (op_addr),
    .op_data0             (op_data0),
    .op_data1             (op_data1),
    .op_done              (op_done),
    .result_valid         (result_valid),
    .result_data          (result_data),
    .epoch_length         (epoch_length),
    .epoch_write          (epoch_write),
    .rb_act_req           (rb_act_req),
    .rb_act_word          (rb_act_word),
    .rb_cand_valid        (rb_cand_valid),
    .rb_cand_bucket       (rb_cand_bucket),
    .rb_cand_member       (rb_cand_member),
    .rb_rd_valid          (rb_rd_valid),
    .rb_rd_data           (rb_rd_data),
    .issue_ctl            (issue_ctl),
    .issue_cfg            (issue_cfg),
    .issue_ctl_op         (issue_ctl_op),
    .issue_cfg_op         (issue_cfg_op),
    .issue_addr           (issue_addr),
    .issue_data           (issue_data),
    .issue_for_rebalancer (issue_for_rebalancer),
    .cand_clear           (cand_clear),
    .move_start           (move_start),
    .move_stale           (move_stale),
    .move_bucket          (move_bucket),
    .move_member          (move_member),
    .move_from_rebalancer (move_from_rebalancer),
    .move_done            (move_done),
    .cand_ok              (cand_ok),
    .act_done             (act_done),
    .act_data             (act_data)
  );

  // run moves and drive the buses
  wcmp_hub u_hub (
    .clk                  (clk),
    .rst_n                (hub_rst_n),
    .checks_n             (rst_n),
    .issue_ctl            (issue_ctl),
    .issue_cfg            (issue_cfg),
    .issue_ctl_op         (issue_ctl_op),
    .issue_cfg_op         (issue_cfg_op),
    .issue_addr           (issue_addr),
    .issue_data           (issue_data),
    .issue_for_rebalancer (issue_for_rebalancer),
    .cand_clear           (cand_clear),
    .move_start           (move_start),
    .move_stale           (move_stale),
    .move_bucket          (move_bucket),
    .move_member          (move_member),
    .move_from_rebalancer (move_from_rebalancer),
    .move_done            (move_done),
    .cand_ok              (cand_ok),
    .act_done             (act_done),
    .act_data             (act_data),
    .ctl_valid            (ctl_valid),
    .ctl_op               (ctl_op),
    .ctl_addr             (ctl_addr),
    .ctl_data             (ctl_data),
    .sts_veto             (sts_veto),
    .sts_act_valid        (sts_act_valid),
    .sts_act_data         (sts_act_data),
    .sts_table_wr         (sts_table_wr),
    .cfg_valid            (cfg_valid),
    .cfg_op               (cfg_op),
    .cfg_addr             (cfg_addr),
    .cfg_data             (cfg_data),
    .rb_act_valid         (rb_act_valid),
    .rb_act_data          (rb_act_data),
    .rb_visit             (rb_visit),
    .cand_done            (cand_done),
    .cand_result          (cand_result),
    .move_status          (move_status),
    .move_count           (move_count)
  );

  // count lookups per lane
  wcmp_counters u_counters (
    .clk        (clk),
    .rst_n      (counters_rst_n),
    .sts_lookup (sts_lookup),
    .sts_subst  (sts_subst),
    .read_index (counter_index),
    .read_data  (counter_data)
  );

  // register the load samples
  wcmp_load_ingress u_load_ingress (
    .clk          (clk),
    .rst_n        (ingress_rst_n),
    .ld_valid     (ld_valid),
    .ld_member    (ld_member),
    .ld_load      (ld_load),
    .rb_ld_valid  (rb_ld_valid),
    .rb_ld_member (rb_ld_member),
    .rb_ld_load   (rb_ld_load)
  );

  // connect the lookup slices, slice 0 first
  wcmp_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .lk0_req_valid  (lk00_req_valid),
    .lk0_req_key    (lk00_req_key),
    .lk0_req_group  (lk00_req_group),
    .lk0_req_tag    (lk00_req_tag),
    .lk0_rsp_valid  (lk00_rsp_valid),
    .lk0_rsp_member (lk00_rsp_member),
    .lk0_rsp_tag    (lk00_rsp_tag),
    .lk0_rsp_status (lk00_rsp_status),
    .lk1_req_valid  (lk01_req_valid),
    .lk1_req_key    (lk01_req_key),
    .lk1_req_group  (lk01_req_group),
    .lk1_req_tag    (lk01_req_tag),
    .lk1_rsp_valid  (lk01_rsp_valid),
    .lk1_rsp_member (lk01_rsp_member),
    .lk1_rsp_tag    (lk01_rsp_tag),
    .lk1_rsp_status (lk01_rsp_status),
    .ctl_valid      (ctl_valid[0]),
    .ctl_op         (ctl_op[0]),
    .ctl_addr       (ctl_addr[0]),
    .ctl_data       (ctl_data[0]),
    .sts_veto       (sts_veto[0]),
    .sts_act_valid  (sts_act_valid[0]),
    .sts_act_data   (sts_act_data[0]),
    .sts_table_wr   (sts_table_wr[0]),
    .sts_lookup     (sts_lookup[0]),
    .sts_subst      (sts_subst[0])
  );

  wcmp_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .lk0_req_valid  (lk10_req_valid),
    .lk0_req_key    (lk10_req_key),
    .lk0_req_group  (lk10_req_group),
    .lk0_req_tag    (lk10_req_tag),
    .lk0_rsp_valid  (lk10_rsp_valid),
    .lk0_rsp_member (lk10_rsp_member),
    .lk0_rsp_tag    (lk10_rsp_tag),
    .lk0_rsp_status (lk10_rsp_status),
    .lk1_req_valid  (lk11_req_valid),
    .lk1_req_key    (lk11_req_key),
    .lk1_req_group  (lk11_req_group),
    .lk1_req_tag    (lk11_req_tag),
    .lk1_rsp_valid  (lk11_rsp_valid),
    .lk1_rsp_member (lk11_rsp_member),
    .lk1_rsp_tag    (lk11_rsp_tag),
    .lk1_rsp_status (lk11_rsp_status),
    .ctl_valid      (ctl_valid[1]),
    .ctl_op         (ctl_op[1]),
    .ctl_addr       (ctl_addr[1]),
    .ctl_data       (ctl_data[1]),
    .sts_veto       (sts_veto[1]),
    .sts_act_valid  (sts_act_valid[1]),
    .sts_act_data   (sts_act_data[1]),
    .sts_table_wr   (sts_table_wr[1]),
    .sts_lookup     (sts_lookup[1]),
    .sts_subst      (sts_subst[1])
  );

  wcmp_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .lk0_req_valid  (lk20_req_valid),
    .lk0_req_key    (lk20_req_key),
    .lk0_req_group  (lk20_req_group),
    .lk0_req_tag    (lk20_req_tag),
    .lk0_rsp_valid  (lk20_rsp_valid),
    .lk0_rsp_member (lk20_rsp_member),
    .lk0_rsp_tag    (lk20_rsp_tag),
    .lk0_rsp_status (lk20_rsp_status),
    .lk1_req_valid  (lk21_req_valid),
    .lk1_req_key    (lk21_req_key),
    .lk1_req_group  (lk21_req_group),
    .lk1_req_tag    (lk21_req_tag),
    .lk1_rsp_valid  (lk21_rsp_valid),
    .lk1_rsp_member (lk21_rsp_member),
    .lk1_rsp_tag    (lk21_rsp_tag),
    .lk1_rsp_status (lk21_rsp_status),
    .ctl_valid      (ctl_valid[2]),
    .ctl_op         (ctl_op[2]),
    .ctl_addr       (ctl_addr[2]),
    .ctl_data       (ctl_data[2]),
    .sts_veto       (sts_veto[2]),
    .sts_act_valid  (sts_act_valid[2]),
    .sts_act_data   (sts_act_data[2]),
    .sts_table_wr   (sts_table_wr[2]),
    .sts_lookup     (sts_lookup[2]),
    .sts_subst      (sts_subst[2])
  );

  wcmp_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .lk0_req_valid  (lk30_req_valid),
    .lk0_req_key    (lk30_req_key),
    .lk0_req_group  (lk30_req_group),
    .lk0_req_tag    (lk30_req_tag),
    .lk0_rsp_valid  (lk30_rsp_valid),
    .lk0_rsp_member (lk30_rsp_member),
    .lk0_rsp_tag    (lk30_rsp_tag),
    .lk0_rsp_status (lk30_rsp_status),
    .lk1_req_valid  (lk31_req_valid),
    .lk1_req_key    (lk31_req_key),
    .lk1_req_group  (lk31_req_group),
    .lk1_req_tag    (lk31_req_tag),
    .lk1_rsp_valid  (lk31_rsp_valid),
    .lk1_rsp_member (lk31_rsp_member),
    .lk1_rsp_tag    (lk31_rsp_tag),
    .lk1_rsp_status (lk31_rsp_status),
    .ctl_valid      (ctl_valid[3]),
    .ctl_op         (ctl_op[3]),
    .ctl_addr       (ctl_addr[3]),
    .ctl_data       (ctl_data[3]),
    .sts_veto       (sts_veto[3]),
    .sts_act_valid  (sts_act_valid[3]),
    .sts_act_data   (sts_act_data[3]),
    .sts_table_wr   (sts_table_wr[3]),
    .sts_lookup     (sts_lookup[3]),
    .sts_subst      (sts_subst[3])
  );

  // rebalance the groups
  wcmp_rebalancer u_rebalancer (
    .clk         (clk),
    .rst_n       (rebalancer_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[REB_SCAN_BASE +: REB_SCAN_CHAINS]),
    .scan_out    (scan_out[REB_SCAN_BASE +: REB_SCAN_CHAINS]),
    .ld_valid    (rb_ld_valid),
    .ld_member   (rb_ld_member),
    .ld_load     (rb_ld_load),
    .cfg_valid   (cfg_valid),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .rd_valid    (rb_rd_valid),
    .rd_data     (rb_rd_data),
    .ready       (rb_ready),
    .visit       (rb_visit),
    .act_req     (rb_act_req),
    .act_word    (rb_act_word),
    .act_valid   (rb_act_valid),
    .act_data    (rb_act_data),
    .cand_valid  (rb_cand_valid),
    .cand_bucket (rb_cand_bucket),
    .cand_member (rb_cand_member),
    .cand_done   (cand_done),
    .cand_result (cand_result)
  );

  // Tie the top's own chains low here, because they are stitched in layout.
  assign scan_out[TOP_SCAN_BASE +: TOP_SCAN_ALL] = '0;
  assign unused_scan_in = ^scan_in[TOP_SCAN_BASE +: TOP_SCAN_ALL];

endmodule
