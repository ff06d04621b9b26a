// Member state sequencer
module wcmp_member_state
  import wcmp_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // averaging interval
  input  logic [23:0]         interval,
  input  logic                interval_write,

  // WEIGHT_WR, DESC_WR and MEMBER_RD from the copy bus
  input  logic                request_valid,
  input  logic [RB_OP_W-1:0]  request_op,
  input  logic [MEMBER_W-1:0] request_member,
  input  logic [24:0]         request_data,
  output logic                read_valid,
  output logic [63:0]         read_data,
  output logic                ready,

  // accumulator fold port
  output logic                fold_take,
  output logic [MEMBER_W-1:0] fold_member,
  input  logic [23:0]         fold_value,

  // live mask lookup
  output logic [MEMBER_W-1:0] live_member,
  input  logic                live,

  // band datapath
  output logic                sums_clear,
  output logic                sums_add,
  output logic [23:0]         sum_average,
  output logic [7:0]          sum_weight,
  output logic                setup_start,
  output logic                band_start,
  output logic                rank_start,
  output logic [MEMBER_W-1:0] bands_member,
  output logic [23:0]         bands_average,
  output logic [7:0]          bands_weight,
  output logic [1:0]          bands_band,
  output logic                bands_live,
  input  logic                bands_done,
  input  logic [1:0]          bands_result,

  // group visit
  input  logic                visit_lock,
  input  logic                visit_command,
  input  logic                visit_rank,
  input  logic [MEMBER_W-1:0] visit_member,
  output logic                visit_ack,
  output logic [BUCKET_W-1:0] group_base,
  output logic [COUNT_W-1:0]  group_count,
  output logic                walk_busy,
  output logic                bands_updated
);

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_READ,
    STATE_RETURN,
    STATE_DATA,
    STATE_SETUP,
    STATE_BAND,
    STATE_RANK
  } state_t;

  typedef enum logic [2:0] {
    PURPOSE_MEMBER_RD,
    PURPOSE_WEIGHT,
    PURPOSE_DESC,
    PURPOSE_FOLD,
    PURPOSE_BAND,
    PURPOSE_GROUP,
    PURPOSE_RANK
  } purpose_t;

  typedef enum logic [1:0] {
    WALK_NONE,
    WALK_FOLD,
    WALK_SETUP,
    WALK_BAND
  } walk_t;

  state_t              state;
  purpose_t            purpose;
  purpose_t            read_purpose;
  walk_t               walk;
  logic [MEMBER_W-1:0] pointer;
  logic [MEMBER_W-1:0] word_member;
  logic [63:0]         word;
  logic                mem_ce;
  logic                mem_we;
  logic [7:0]          mem_addr;
  logic [63:0]         mem_wd;
  logic [63:0]         mem_rd;
  logic                request_pending;
  logic [RB_OP_W-1:0]  request_op_q;
  logic [MEMBER_W-1:0] request_member_q;
  logic [24:0]         request_data_q;
  logic                request_take;
  logic                request_done;
  logic [23:0]         interval_count;
  logic [23:0]         interval_next;
  logic                interval_end;
  logic                fold_due;
  logic                idle;
  logic                serve_request;
  logic                walk_step;
  logic                start_fold;
  logic                serve_visit;
  logic                issue_read;
  logic [7:0]          read_address;
  logic                clearing;
  logic                data_write;
  logic                band_write;
  logic                write;
  logic [63:0]         write_data;
  logic [24:0]         average_sum;
  logic [23:0]         new_average;
  logic                fold_eligible;

  // member state macro
  wcmp_ram256x64 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_ce),
    .we      (mem_we),
    .addr    (mem_addr),
    .wd      (mem_wd),
    .rd      (mem_rd)
  );

  // hold one request until the port is free
  assign request_done = state == STATE_DATA
                        && (purpose == PURPOSE_MEMBER_RD || purpose == PURPOSE_WEIGHT || purpose == PURPOSE_DESC);
  assign request_take = request_valid && (!request_pending || request_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_pending <= 1'b0;
    end else if (request_take) begin
      request_pending <= 1'b1;
    end else if (request_done) begin
      request_pending <= 1'b0;
    end
  end

  // The top sends a second request only after the first has been served. The check
  // starts once a reset has been seen and stops in shift, since the reset register itself
  // starts from any state at power-up and shift scrambles the registers that send requests.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_seen <= 1'b0;
    end else if (rst) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !rst && request_valid) begin
      assert (!request_pending || request_done);
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (request_take) begin
      request_op_q <= request_op;
      request_member_q <= request_member;
      request_data_q <= request_data;
    end
  end

  // count the averaging interval
  assign interval_next = interval_count + 24'd1;
  assign interval_end = interval != 24'd0 && interval_next >= interval;

  always_ff @(posedge clk) begin
    if (rst || interval_write || interval_end) begin
      interval_count <= '0;
    end else if (interval != 24'd0) begin
      interval_count <= interval_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_due <= 1'b0;
    end else if (interval_end) begin
      fold_due <= 1'b1;
    end else if (start_fold) begin
      fold_due <= 1'b0;
    end
  end

  // Dispatch in the idle state: requests, then walk steps, then a new fold, then the
  // visit. A fold waits while the visit holds its lock, so one selection sees one set of bands.
  assign idle = state == STATE_IDLE;
  assign serve_request = idle && request_pending;
  assign walk_step = idle && !request_pending && walk != WALK_NONE;
  assign start_fold = idle && !request_pending && walk == WALK_NONE && fold_due && !visit_lock;
  assign serve_visit = idle && !request_pending && walk == WALK_NONE && !start_fold && visit_command;
  assign issue_read = serve_request || (walk_step && walk != WALK_SETUP) || serve_visit;
  assign clearing = state == STATE_CLEAR;

  always_comb begin
    if (serve_request) begin
      read_address = request_member_q;
    end else if (serve_visit) begin
      read_address = visit_member;
    end else begin
      read_address = pointer;
    end
  end

  always_comb begin
    if (serve_request) begin
      if (request_op_q == RB_WEIGHT_WR) begin
        read_purpose = PURPOSE_WEIGHT;
      end else if (request_op_q == RB_DESC_WR) begin
        read_purpose = PURPOSE_DESC;
      end else begin
        read_purpose = PURPOSE_MEMBER_RD;
      end
    end else if (walk_step) begin
      read_purpose = walk == WALK_FOLD ? PURPOSE_FOLD : PURPOSE_BAND;
    end else begin
      read_purpose = visit_rank ? PURPOSE_RANK : PURPOSE_GROUP;
    end
  end

  // fold the accumulator into the average
  assign average_sum = {1'b0, word[23:0]} + {1'b0, fold_value};
  assign new_average = 24'(average_sum >> 1);
  assign fold_eligible = live && word[31:24] != 8'd0;

  // write back the word with one field replaced
  assign data_write = state == STATE_DATA
                      && (purpose == PURPOSE_WEIGHT || purpose == PURPOSE_DESC || purpose == PURPOSE_FOLD);
  assign band_write = state == STATE_BAND && bands_done && bands_result != word[33:32];
  assign write = data_write || band_write;

  always_comb begin
    case (purpose)
      PURPOSE_WEIGHT: write_data = {word[63:32], request_data_q[7:0], word[23:0]};
      PURPOSE_DESC: write_data = {word[63:59], request_data_q[24:12], request_data_q[11:0], word[33:0]};
      PURPOSE_FOLD: write_data = {word[63:24], new_average};
      default: write_data = {word[63:34], bands_result, word[31:0]};
    endcase
  end

  // drive the macro port
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= clearing || issue_read || write;
      mem_we <= clearing || write;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      mem_addr <= pointer;
      mem_wd <= '0;
    end else if (issue_read) begin
      mem_addr <= read_address;
    end else if (write) begin
      mem_addr <= word_member;
      mem_wd <= write_data;
    end
  end

  // track the word being read
  always_ff @(posedge clk) begin
    if (issue_read) begin
      word_member <= read_address;
      purpose <= read_purpose;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_RETURN) begin
      word <= mem_rd;
    end
  end

  // sequence the port
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_CLEAR;
      walk <= WALK_NONE;
      pointer <= '0;
      ready <= 1'b0;
    end else begin
      case (state)
        STATE_CLEAR: begin
          pointer <= pointer + 8'd1;
          if (pointer == 8'd255) begin
            state <= STATE_IDLE;
            ready <= 1'b1;
          end
        end
        STATE_IDLE: begin
          if (issue_read) begin
            state <= STATE_READ;
          end else if (walk_step) begin
            state <= STATE_SETUP;
          end else if (start_fold) begin
            walk <= WALK_FOLD;
            pointer <= '0;
          end
        end
        STATE_READ: begin
          state <= STATE_RETURN;
        end
        STATE_RETURN: begin
          state <= STATE_DATA;
        end
        STATE_DATA: begin
          case (purpose)
            PURPOSE_FOLD: begin
              state <= STATE_IDLE;
              pointer <= pointer + 8'd1;
              if (pointer == 8'd255) begin
                walk <= WALK_SETUP;
              end
            end
            PURPOSE_BAND: begin
              state <= STATE_BAND;
            end
            PURPOSE_RANK: begin
              state <= STATE_RANK;
            end
            default: begin
              state <= STATE_IDLE;
            end
          endcase
        end
        STATE_SETUP: begin
          if (bands_done) begin
            state <= STATE_IDLE;
            walk <= WALK_BAND;
          end
        end
        STATE_BAND: begin
          if (bands_done) begin
            state <= STATE_IDLE;
            pointer <= pointer + 8'd1;
            if (pointer == 8'd255) begin
              walk <= WALK_NONE;
            end
          end
        end
        STATE_RANK: begin
          if (bands_done) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // pulse the accumulators, the band datapath and the visit
  always_ff @(posedge clk) begin
    if (rst) begin
      fold_take <= 1'b0;
      sums_clear <= 1'b0;
      sums_add <= 1'b0;
      setup_start <= 1'b0;
      band_start <= 1'b0;
      rank_start <= 1'b0;
      read_valid <= 1'b0;
      bands_updated <= 1'b0;
    end else begin
      fold_take <= issue_read && read_purpose == PURPOSE_FOLD;
      sums_clear <= start_fold;
      sums_add <= state == STATE_DATA && purpose == PURPOSE_FOLD && fold_eligible;
      setup_start <= idle && walk_step && walk == WALK_SETUP;
      band_start <= state == STATE_DATA && purpose == PURPOSE_BAND;
      rank_start <= state == STATE_DATA && purpose == PURPOSE_RANK;
      read_valid <= state == STATE_DATA && purpose == PURPOSE_MEMBER_RD;
      bands_updated <= state == STATE_BAND && bands_done && pointer == 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DATA && purpose == PURPOSE_FOLD) begin
      sum_average <= new_average;
      sum_weight <= word[31:24];
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DATA && purpose == PURPOSE_MEMBER_RD) begin
      read_data <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DATA && purpose == PURPOSE_GROUP) begin
      group_base <= word[45:34];
      group_count <= word[58:46];
    end
  end

  // answer the visit as its command completes
  assign visit_ack = (state == STATE_DATA && purpose == PURPOSE_GROUP) || (state == STATE_RANK && bands_done);
  assign walk_busy = walk != WALK_NONE;

  // present the member under work
  assign fold_member = word_member;
  assign live_member = word_member;
  assign bands_member = word_member;
  assign bands_average = word[23:0];
  assign bands_weight = word[31:24];
  assign bands_band = word[33:32];
  assign bands_live = live;

endmodule
