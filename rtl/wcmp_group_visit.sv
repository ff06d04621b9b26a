// Group visit and move candidate
module wcmp_group_visit
  import wcmp_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                enable,
  input  logic                bands_updated,

  // member state
  output logic                state_command,
  output logic                state_rank,
  output logic [MEMBER_W-1:0] state_member,
  input  logic                state_ack,
  input  logic [BUCKET_W-1:0] group_base,
  input  logic [COUNT_W-1:0]  group_count,
  output logic                lock,
  input  logic                walk_busy,

  // selection result
  output logic                select_clear,
  input  logic                source_valid,
  input  logic [MEMBER_W-1:0] source,
  input  logic                target_valid,
  input  logic [MEMBER_W-1:0] target,

  // shadow map
  output logic                map_request,
  output logic [8:0]          map_word,
  input  logic                map_valid,
  input  logic [63:0]         map_data,

  // live mask
  output logic [MEMBER_W-1:0] live_member,
  input  logic                live,

  // top
  output logic                visit,
  output logic                act_req,
  output logic [5:0]          act_word,
  input  logic                act_valid,
  input  logic [63:0]         act_data,
  output logic                cand_valid,
  output logic [BUCKET_W-1:0] cand_bucket,
  output logic [MEMBER_W-1:0] cand_member,
  input  logic                cand_done
);

  // Cycles from the visit pulse to the group reload. A write that the top accepted before it
  // saw the pulse reaches the copy bus within them, and the shadow map serves no read before
  // the writes it holds are done.
  localparam int SETTLE_CYCLES = 8;

  typedef enum logic [4:0] {
    VISIT_IDLE,
    VISIT_CHECK,
    VISIT_TEST,
    VISIT_SETTLE,
    VISIT_RELOAD,
    VISIT_RANGE,
    VISIT_LOCK,
    VISIT_SELECT,
    VISIT_RANK,
    VISIT_CHOOSE,
    VISIT_COUNT,
    VISIT_TRY,
    VISIT_CHECK_WORD,
    VISIT_ACTIVITY,
    VISIT_CANDIDATE,
    VISIT_FETCH,
    VISIT_END
  } visit_t;

  typedef enum logic [1:0] {
    PASS_SELECT,
    PASS_COUNT,
    PASS_TRY
  } pass_t;

  visit_t              state;
  pass_t               pass;
  logic                round_pending;
  logic                round_active;
  logic [MEMBER_W-1:0] group;
  logic [2:0]          settle_count;
  logic [BUCKET_W-1:0] bucket;
  logic [COUNT_W-1:0]  remaining;
  logic                last;
  logic                word_loaded;
  logic [63:0]         word;
  logic [MEMBER_W-1:0] member;
  logic                advance;
  logic                start_pass;
  logic                source_seen;
  logic [2:0]          check_index;
  logic [BUCKET_W-1:0] check_offset;
  logic                check_in_range;
  logic                down_found;
  logic                act_loaded;
  logic [5:0]          act_index;
  logic [63:0]         act_cache;
  logic                act_hit;
  logic                try_source;

  // locate the walker's word and member
  assign map_word = bucket[11:3];
  assign member = word[8*bucket[2:0] +: 8];
  assign last = remaining == 13'd1;

  // test each bucket of a fetched word for the range
  assign live_member = word[8*check_index +: 8];
  assign check_offset = {bucket[11:3], check_index} - group_base;
  assign check_in_range = {1'b0, check_offset} < group_count;

  // look up the activity of the walker's bucket
  assign act_hit = act_loaded && act_index == bucket[11:6];
  assign try_source = member == source && !down_found;

  // step the walker
  always_comb begin
    advance = 1'b0;
    case (state)
      VISIT_RANK: advance = state_ack;
      VISIT_COUNT: advance = word_loaded && !(member == source && source_seen);
      VISIT_TRY: advance = word_loaded && !(try_source && !(act_hit && act_cache[bucket[5:0]]));
      default: advance = 1'b0;
    endcase
  end

  assign start_pass = (state == VISIT_LOCK && !walk_busy)
                      || (state == VISIT_CHOOSE && source_valid && target_valid)
                      || (state == VISIT_COUNT && word_loaded && member == source && source_seen);

  always_ff @(posedge clk) begin
    if (start_pass) begin
      bucket <= group_base;
      remaining <= group_count;
    end else if (advance) begin
      bucket <= bucket + 12'd1;
      remaining <= remaining - 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_pass || (advance && bucket[2:0] == 3'd7)) begin
      word_loaded <= 1'b0;
    end else if (state == VISIT_FETCH && map_valid) begin
      word_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == VISIT_FETCH && map_valid) begin
      word <= map_data;
    end
  end

  // sequence the visit
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= VISIT_IDLE;
      round_pending <= 1'b0;
      round_active <= 1'b0;
      state_command <= 1'b0;
      lock <= 1'b0;
      select_clear <= 1'b0;
      map_request <= 1'b0;
      visit <= 1'b0;
      act_req <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      visit <= 1'b0;
      select_clear <= 1'b0;
      if (bands_updated) begin
        round_pending <= 1'b1;
      end
      case (state)
        VISIT_IDLE: begin
          if (!enable) begin
            round_active <= 1'b0;
          end else if (round_active) begin
            state <= VISIT_CHECK;
            state_command <= 1'b1;
          end else if (round_pending) begin
            round_active <= 1'b1;
            round_pending <= bands_updated;
          end
        end
        VISIT_CHECK: begin
          if (state_ack) begin
            state <= VISIT_TEST;
            state_command <= 1'b0;
          end
        end
        VISIT_TEST: begin
          if (group_count == '0) begin
            state <= VISIT_END;
          end else begin
            state <= VISIT_SETTLE;
            visit <= 1'b1;
          end
        end
        VISIT_SETTLE: begin
          if (settle_count == 3'(SETTLE_CYCLES - 1)) begin
            state <= VISIT_RELOAD;
            state_command <= 1'b1;
          end
        end
        VISIT_RELOAD: begin
          if (state_ack) begin
            state <= VISIT_RANGE;
            state_command <= 1'b0;
          end
        end
        VISIT_RANGE: begin
          if (group_count == '0) begin
            state <= VISIT_END;
          end else begin
            state <= VISIT_LOCK;
            lock <= 1'b1;
          end
        end
        VISIT_LOCK: begin
          if (!walk_busy) begin
            state <= VISIT_SELECT;
            select_clear <= 1'b1;
          end
        end
        VISIT_SELECT: begin
          if (!word_loaded) begin
            state <= VISIT_FETCH;
            map_request <= 1'b1;
          end else begin
            state <= VISIT_RANK;
            state_command <= 1'b1;
          end
        end
        VISIT_RANK: begin
          if (state_ack) begin
            state_command <= 1'b0;
            state <= last ? VISIT_CHOOSE : VISIT_SELECT;
          end
        end
        VISIT_CHOOSE: begin
          lock <= 1'b0;
          state <= source_valid && target_valid ? VISIT_COUNT : VISIT_END;
        end
        VISIT_COUNT: begin
          if (!word_loaded) begin
            state <= VISIT_FETCH;
            map_request <= 1'b1;
          end else if (member == source && source_seen) begin
            state <= VISIT_TRY;
          end else if (last) begin
            state <= VISIT_END;
          end
        end
        VISIT_TRY: begin
          if (!word_loaded) begin
            state <= VISIT_FETCH;
            map_request <= 1'b1;
          end else if (try_source && !act_hit) begin
            state <= VISIT_ACTIVITY;
            act_req <= 1'b1;
          end else if (try_source && !act_cache[bucket[5:0]]) begin
            state <= VISIT_CANDIDATE;
            cand_valid <= 1'b1;
          end else if (last) begin
            state <= VISIT_END;
          end
        end
        VISIT_CHECK_WORD: begin
          if (check_index == 3'd7) begin
            state <= VISIT_TRY;
          end
        end
        VISIT_ACTIVITY: begin
          if (act_valid) begin
            state <= VISIT_TRY;
            act_req <= 1'b0;
          end
        end
        VISIT_CANDIDATE: begin
          if (cand_done) begin
            state <= VISIT_END;
            cand_valid <= 1'b0;
          end
        end
        VISIT_FETCH: begin
          if (map_valid) begin
            map_request <= 1'b0;
            case (pass)
              PASS_SELECT: state <= VISIT_SELECT;
              PASS_COUNT: state <= VISIT_COUNT;
              default: state <= VISIT_CHECK_WORD;
            endcase
          end
        end
        VISIT_END: begin
          state <= VISIT_IDLE;
          lock <= 1'b0;
          if (group == 8'd255) begin
            round_active <= 1'b0;
          end
        end
        default: begin
          state <= VISIT_IDLE;
        end
      endcase
    end
  end

  // step the group pointer, from zero in each round
  always_ff @(posedge clk) begin
    if (state == VISIT_IDLE && enable && !round_active && round_pending) begin
      group <= '0;
    end else if (state == VISIT_END) begin
      group <= group + 8'd1;
    end
  end

  // track the walker's pass
  always_ff @(posedge clk) begin
    if (state == VISIT_LOCK) begin
      pass <= PASS_SELECT;
    end else if (state == VISIT_CHOOSE) begin
      pass <= PASS_COUNT;
    end else if (state == VISIT_COUNT && start_pass) begin
      pass <= PASS_TRY;
    end
  end

  // count the settle delay
  always_ff @(posedge clk) begin
    if (state == VISIT_TEST) begin
      settle_count <= '0;
    end else if (state == VISIT_SETTLE && settle_count != 3'(SETTLE_CYCLES - 1)) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // command the member state
  always_ff @(posedge clk) begin
    if (state == VISIT_IDLE) begin
      state_rank <= 1'b0;
      state_member <= group;
    end else if (state == VISIT_SELECT) begin
      state_rank <= 1'b1;
      state_member <= member;
    end
  end

  // count the source's buckets up to two
  always_ff @(posedge clk) begin
    if (state == VISIT_CHOOSE) begin
      source_seen <= 1'b0;
    end else if (state == VISIT_COUNT && word_loaded && member == source) begin
      source_seen <= 1'b1;
    end
  end

  // look for a down member in range in each fetched word of the try pass
  always_ff @(posedge clk) begin
    if (state == VISIT_FETCH) begin
      check_index <= '0;
      down_found <= 1'b0;
    end else if (state == VISIT_CHECK_WORD) begin
      check_index <= check_index + 3'd1;
      if (check_in_range && !live) begin
        down_found <= 1'b1;
      end
    end
  end

  // keep the activity word for the rest of the visit
  always_ff @(posedge clk) begin
    if (rst || state == VISIT_TEST) begin
      act_loaded <= 1'b0;
    end else if (state == VISIT_ACTIVITY && act_valid) begin
      act_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == VISIT_ACTIVITY && act_valid) begin
      act_cache <= act_data;
      act_index <= act_word;
    end
  end

  // load the request and candidate fields
  always_ff @(posedge clk) begin
    if (state == VISIT_TRY && word_loaded && try_source && !act_hit) begin
      act_word <= bucket[11:6];
    end
  end

  always_ff @(posedge clk) begin
    if (state == VISIT_TRY && word_loaded && try_source && act_hit) begin
      cand_bucket <= bucket;
      cand_member <= target;
    end
  end

endmodule
