// Control bus sequencer
module wcmp_sequencer
  import wcmp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // operations from the register file
  input  logic                  op_start,
  input  logic [CMD_CODE_W-1:0]  op_code,
  input  logic [BUCKET_W-1:0]   op_addr,
  input  logic [31:0]           op_data0,
  input  logic [15:0]           op_data1,
  output logic                  op_done,
  output logic                  result_valid,
  output logic [63:0]           result_data,
  input  logic [31:0]           epoch_length,
  input  logic                  epoch_write,

  // rebalancer requests
  input  logic                  rb_act_req,
  input  logic [5:0]            rb_act_word,
  input  logic                  rb_cand_valid,
  input  logic [BUCKET_W-1:0]   rb_cand_bucket,
  input  logic [MEMBER_W-1:0]   rb_cand_member,
  input  logic                  rb_rd_valid,
  input  logic [63:0]           rb_rd_data,

  // bus issue to the hub
  output logic                  issue_ctl,
  output logic                  issue_cfg,
  output logic [CTL_OP_W-1:0]   issue_ctl_op,
  output logic [RB_OP_W-1:0]    issue_cfg_op,
  output logic [BUCKET_W-1:0]   issue_addr,
  output logic [CTL_DATA_W-1:0] issue_data,
  output logic                  issue_for_rebalancer,
  output logic                  cand_clear,

  // moves run by the hub
  output logic                  move_start,
  output logic                  move_stale,
  output logic [BUCKET_W-1:0]   move_bucket,
  output logic [MEMBER_W-1:0]   move_member,
  output logic                  move_from_rebalancer,
  input  logic                  move_done,
  input  logic                  cand_ok,
  input  logic                  act_done,
  input  logic [63:0]           act_data
);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_FILL,
    SEQ_ACT,
    SEQ_MEMBER,
    SEQ_MOVE
  } seq_state_t;

  seq_state_t            state;
  logic                  software_pending;
  logic                  software_ready;
  logic                  act_armed;
  logic                  cand_armed;
  logic                  act_for_rebalancer;
  logic                  move_for_rebalancer;
  logic                  cand_seen;
  logic                  grant_clear;
  logic                  grant_software;
  logic                  grant_stale;
  logic                  grant_cand;
  logic                  grant_act;
  logic                  epoch_clear;
  logic                  epoch_on;
  logic                  move_phase;
  logic                  clear_pending;
  logic                  lock_allowed;
  logic [31:0]           timer;
  logic                  timer_last;
  logic                  timer_running;
  logic [BUCKET_W-1:0]   fill_bucket;
  logic [COUNT_W-1:0]    fill_left;
  logic [MEMBER_W-1:0]   fill_offset;
  logic [MEMBER_W-1:0]   fill_last_offset;
  logic [MEMBER_W-1:0]   fill_member;

  // time the epoch phases
  assign timer_running = epoch_on && !clear_pending;
  assign lock_allowed = !epoch_on || (move_phase && !clear_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_on <= 1'b0;
      move_phase <= 1'b0;
      clear_pending <= 1'b0;
    end else if (epoch_write) begin
      epoch_on <= epoch_length != 32'd0;
      move_phase <= 1'b0;
      clear_pending <= 1'b0;
    end else if (epoch_clear) begin
      move_phase <= 1'b0;
      clear_pending <= 1'b0;
    end else if (timer_running && timer_last) begin
      if (move_phase) begin
        clear_pending <= 1'b1;
      end else begin
        move_phase <= 1'b1;
      end
    end
  end

  // Count down each phase. The last count is flagged a cycle ahead, to keep the 32-bit
  // compare off the reload path.
  always_ff @(posedge clk) begin
    if (epoch_write || epoch_clear || (timer_running && timer_last && !move_phase)) begin
      timer <= epoch_length;
      timer_last <= epoch_length == 32'd1;
    end else if (timer_running) begin
      timer <= timer - 32'd1;
      timer_last <= timer == 32'd2;
    end
  end

  // Arbitrate in the idle state. A pending epoch clear goes first, then software, then the
  // rebalancer. A move waits for the move phase, and so does a rebalancer activity read.
  assign software_ready = software_pending && (op_code != CMD_MOVE || lock_allowed);
  assign cand_seen = cand_armed && rb_cand_valid;
  assign grant_clear = state == SEQ_IDLE && clear_pending;
  assign grant_software = state == SEQ_IDLE && !clear_pending && software_ready;
  assign grant_stale = state == SEQ_IDLE && !clear_pending && !software_ready && cand_seen && !cand_ok;
  assign grant_cand = state == SEQ_IDLE && !clear_pending && !software_ready && cand_seen && cand_ok
                      && lock_allowed;
  assign grant_act = state == SEQ_IDLE && !clear_pending && !software_ready && !cand_seen && act_armed
                     && rb_act_req && lock_allowed;
  assign epoch_clear = grant_clear || (grant_software && op_code == CMD_EPOCH_CLR);

  // step the fill member through its range
  assign fill_member = op_data1[7:0] + fill_offset;
  assign fill_last_offset = op_data1[15:8] == 8'd0 ? 8'd0 : op_data1[15:8] - 8'd1;

  // drive the bus
  always_comb begin
    issue_ctl = 1'b0;
    issue_cfg = 1'b0;
    issue_ctl_op = CTL_TABLE_WR;
    issue_cfg_op = RB_TABLE_WR;
    issue_addr = '0;
    issue_data = '0;
    issue_for_rebalancer = 1'b0;
    cand_clear = 1'b0;
    if (grant_clear) begin
      issue_ctl = 1'b1;
      issue_ctl_op = CTL_EPOCH_CLR;
      cand_clear = 1'b1;
    end else if (grant_software) begin
      case (op_code)
        CMD_TABLE_WR: begin
          issue_ctl = 1'b1;
          issue_cfg = 1'b1;
          issue_ctl_op = CTL_TABLE_WR;
          issue_cfg_op = RB_TABLE_WR;
          issue_addr = op_addr;
          issue_data = {26'd0, op_data0[7:0]};
          cand_clear = 1'b1;
        end
        CMD_DESC_WR: begin
          issue_ctl = 1'b1;
          issue_cfg = 1'b1;
          issue_ctl_op = CTL_DESC_WR;
          issue_cfg_op = RB_DESC_WR;
          issue_addr = {4'd0, op_addr[7:0]};
          issue_data = {op_data1[1:0], op_data0};
          cand_clear = 1'b1;
        end
        CMD_LIVE_WR: begin
          issue_ctl = 1'b1;
          issue_cfg = 1'b1;
          issue_ctl_op = CTL_LIVE_WR;
          issue_cfg_op = RB_LIVE_WR;
          issue_addr = {9'd0, op_addr[2:0]};
          issue_data = {2'd0, op_data0};
          cand_clear = 1'b1;
        end
        CMD_WEIGHT_WR: begin
          issue_cfg = 1'b1;
          issue_cfg_op = RB_WEIGHT_WR;
          issue_addr = {4'd0, op_addr[7:0]};
          issue_data = {26'd0, op_data0[7:0]};
        end
        CMD_ACT_RD: begin
          issue_ctl = 1'b1;
          issue_ctl_op = CTL_ACT_RD;
          issue_addr = {6'd0, op_addr[5:0]};
        end
        CMD_EPOCH_CLR: begin
          issue_ctl = 1'b1;
          issue_ctl_op = CTL_EPOCH_CLR;
          cand_clear = 1'b1;
        end
        CMD_MEMBER_RD: begin
          issue_cfg = 1'b1;
          issue_cfg_op = RB_MEMBER_RD;
          issue_addr = {4'd0, op_addr[7:0]};
        end
        CMD_CONFIG_WR: begin
          issue_cfg = 1'b1;
          issue_cfg_op = RB_CONFIG_WR;
          issue_addr = op_addr;
          issue_data = {2'd0, op_data0};
        end
        default: begin
        end
      endcase
    end else if (grant_act) begin
      issue_ctl = 1'b1;
      issue_ctl_op = CTL_ACT_RD;
      issue_addr = {6'd0, rb_act_word};
      issue_for_rebalancer = 1'b1;
    end else if (state == SEQ_FILL) begin
      issue_ctl = 1'b1;
      issue_cfg = 1'b1;
      issue_ctl_op = CTL_TABLE_WR;
      issue_cfg_op = RB_TABLE_WR;
      issue_addr = fill_bucket;
      issue_data = {26'd0, fill_member};
      cand_clear = 1'b1;
    end
  end

  // hand moves to the hub
  assign move_start = (grant_software && op_code == CMD_MOVE) || grant_cand;
  assign move_stale = grant_stale;
  assign move_from_rebalancer = !grant_software;
  assign move_bucket = grant_software ? op_addr : rb_cand_bucket;
  assign move_member = grant_software ? op_data0[7:0] : rb_cand_member;

  // return read results to the register file
  assign result_valid = (state == SEQ_ACT && act_done && !act_for_rebalancer)
                        || (state == SEQ_MEMBER && rb_rd_valid);
  assign result_data = state == SEQ_ACT ? act_data : rb_rd_data;

  // Take each rebalancer request once. It is held until answered, so wait for it to fall
  // before the next one is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_armed <= 1'b0;
      cand_armed <= 1'b0;
    end else begin
      if (grant_act) begin
        act_armed <= 1'b0;
      end else if (!rb_act_req) begin
        act_armed <= 1'b1;
      end
      if (grant_cand || grant_stale) begin
        cand_armed <= 1'b0;
      end else if (!rb_cand_valid) begin
        cand_armed <= 1'b1;
      end
    end
  end

  // run one operation at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      software_pending <= 1'b0;
      op_done <= 1'b0;
      act_for_rebalancer <= 1'b0;
      move_for_rebalancer <= 1'b0;
    end else begin
      op_done <= 1'b0;
      if (op_start) begin
        software_pending <= 1'b1;
      end else if (grant_software) begin
        software_pending <= 1'b0;
      end
      case (state)
        SEQ_IDLE: begin
          if (grant_software) begin
            case (op_code)
              CMD_ACT_RD: begin
                state <= SEQ_ACT;
                act_for_rebalancer <= 1'b0;
              end
              CMD_MEMBER_RD: begin
                state <= SEQ_MEMBER;
              end
              CMD_MOVE: begin
                state <= SEQ_MOVE;
                move_for_rebalancer <= 1'b0;
              end
              CMD_FILL: begin
                if (op_data0[COUNT_W-1:0] == '0) begin
                  op_done <= 1'b1;
                end else begin
                  state <= SEQ_FILL;
                end
              end
              default: begin
                op_done <= 1'b1;
              end
            endcase
          end else if (grant_cand) begin
            state <= SEQ_MOVE;
            move_for_rebalancer <= 1'b1;
          end else if (grant_act) begin
            state <= SEQ_ACT;
            act_for_rebalancer <= 1'b1;
          end
        end
        SEQ_FILL: begin
          if (fill_left == 13'd1) begin
            state <= SEQ_IDLE;
            op_done <= 1'b1;
          end
        end
        SEQ_ACT: begin
          if (act_done) begin
            state <= SEQ_IDLE;
            op_done <= !act_for_rebalancer;
          end
        end
        SEQ_MEMBER: begin
          if (rb_rd_valid) begin
            state <= SEQ_IDLE;
            op_done <= 1'b1;
          end
        end
        SEQ_MOVE: begin
          if (move_done) begin
            state <= SEQ_IDLE;
            op_done <= !move_for_rebalancer;
          end
        end
        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // walk the fill range, one bucket a cycle
  always_ff @(posedge clk) begin
    if (state == SEQ_IDLE) begin
      fill_bucket <= op_addr;
      fill_left <= op_data0[COUNT_W-1:0];
      fill_offset <= '0;
    end else if (state == SEQ_FILL) begin
      fill_bucket <= fill_bucket + 12'd1;
      fill_left <= fill_left - 13'd1;
      fill_offset <= fill_offset == fill_last_offset ? 8'd0 : fill_offset + 8'd1;
    end
  end

endmodule
