// Band and rank datapath
module wcmp_bands
  import wcmp_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic [23:0]         tolerance,

  // sums over the fold walk
  input  logic                sums_clear,
  input  logic                sums_add,
  input  logic [23:0]         sum_average,
  input  logic [7:0]          sum_weight,

  // The member inputs are held by the caller from start until done.
  input  logic                setup_start,
  input  logic                band_start,
  input  logic                rank_start,
  input  logic [MEMBER_W-1:0] member,
  input  logic [23:0]         average,
  input  logic [7:0]          weight,
  input  logic [1:0]          band,
  input  logic                live,
  output logic                done,
  output logic [1:0]          band_result,

  // selection over a group
  input  logic                select_clear,
  output logic                source_valid,
  output logic [MEMBER_W-1:0] source,
  output logic                target_valid,
  output logic [MEMBER_W-1:0] target
);

  localparam logic [1:0] BAND_WITHIN = 2'd0;
  localparam logic [1:0] BAND_OVER = 2'd1;
  localparam logic [1:0] BAND_UNDER = 2'd2;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_SECOND,
    STEP_WAIT,
    STEP_COMPARE
  } step_t;

  typedef enum logic [1:0] {
    KIND_SETUP,
    KIND_BAND,
    KIND_SOURCE,
    KIND_TARGET
  } kind_t;

  step_t         step;
  kind_t         kind;
  logic [15:0]   weight_sum;
  logic [31:0]   load_sum;
  logic [39:0]   threshold;
  logic          have_first;
  logic [47:0]   first;
  logic signed [48:0] first_minus_second;
  logic signed [48:0] second_minus_first;
  logic [23:0]   source_average;
  logic [7:0]    source_weight;
  logic [23:0]   target_average;
  logic [7:0]    target_weight;
  logic [23:0]   best_average;
  logic [7:0]    best_weight;
  logic          band_eligible;
  logic          source_mode;
  logic          target_mode;
  logic          rank_direct;
  logic          rank_compare;
  logic          issue_first;
  logic          issue_second;
  logic          multiply_start;
  logic [31:0]   multiply_x;
  logic [15:0]   multiply_y;
  logic          product_valid;
  logic [47:0]   product;
  logic signed [48:0] margin;
  logic          greater;
  logic          less;
  logic          equal;
  logic          better;
  logic          lower_number;

  // sum the live members of nonzero weight
  always_ff @(posedge clk) begin
    if (sums_clear) begin
      weight_sum <= '0;
      load_sum <= '0;
    end else if (sums_add) begin
      weight_sum <= weight_sum + {8'd0, sum_weight};
      load_sum <= load_sum + {8'd0, sum_average};
    end
  end

  // classify the start
  assign band_eligible = live && weight != 8'd0;
  assign source_mode = band == BAND_OVER;
  assign target_mode = band == BAND_UNDER && live && weight != 8'd0;
  assign rank_direct = (source_mode && !source_valid) || (target_mode && !target_valid);
  assign rank_compare = (source_mode && source_valid) || (target_mode && target_valid);
  assign issue_first = step == STEP_IDLE
                       && (setup_start || (band_start && band_eligible) || (rank_start && rank_compare));
  assign issue_second = step == STEP_SECOND;

  // pick the best member so far of the compared mode
  always_comb begin
    if (step == STEP_IDLE ? !source_mode : kind == KIND_TARGET) begin
      best_average = target_average;
      best_weight = target_weight;
    end else begin
      best_average = source_average;
      best_weight = source_weight;
    end
  end

  // Multiply a*W then L*w for a band, and a*w_best then a_best*w for a rank.
  always_comb begin
    multiply_x = {8'd0, average};
    multiply_y = {8'd0, best_weight};
    if (issue_first && setup_start) begin
      multiply_x = {8'd0, tolerance};
      multiply_y = weight_sum;
    end else if (issue_first && band_start) begin
      multiply_y = weight_sum;
    end else if (issue_second && kind == KIND_BAND) begin
      multiply_x = load_sum;
      multiply_y = {8'd0, weight};
    end else if (issue_second) begin
      multiply_x = {8'd0, best_average};
      multiply_y = {8'd0, weight};
    end
  end

  assign multiply_start = issue_first || issue_second;

  wcmp_multiplier u_multiplier (
    .clk     (clk),
    .rst     (rst),
    .start   (multiply_start),
    .x       (multiply_x),
    .y       (multiply_y),
    .valid   (product_valid),
    .product (product)
  );

  // compare the two products, with the tolerance margin for a band
  assign margin = kind == KIND_BAND ? {9'd0, threshold} : '0;
  assign greater = first_minus_second > margin;
  assign less = second_minus_first > margin;
  assign equal = first_minus_second == '0;
  assign lower_number = kind == KIND_SOURCE ? member < source : member < target;
  assign better = (kind == KIND_SOURCE ? greater : less) || (equal && lower_number);

  // sequence one operation
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_IDLE;
      done <= 1'b0;
      have_first <= 1'b0;
    end else begin
      done <= 1'b0;
      case (step)
        STEP_IDLE: begin
          have_first <= 1'b0;
          if (setup_start) begin
            step <= STEP_WAIT;
          end else if (band_start) begin
            if (band_eligible) begin
              step <= STEP_SECOND;
            end else begin
              done <= 1'b1;
            end
          end else if (rank_start) begin
            if (rank_compare) begin
              step <= STEP_SECOND;
            end else begin
              done <= 1'b1;
            end
          end
        end
        STEP_SECOND: begin
          step <= STEP_WAIT;
        end
        STEP_WAIT: begin
          if (product_valid) begin
            have_first <= 1'b1;
            if (kind == KIND_SETUP) begin
              step <= STEP_IDLE;
              done <= 1'b1;
            end else if (have_first) begin
              step <= STEP_COMPARE;
            end
          end
        end
        STEP_COMPARE: begin
          step <= STEP_IDLE;
          done <= 1'b1;
        end
        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // remember the kind of operation
  always_ff @(posedge clk) begin
    if (step == STEP_IDLE) begin
      if (setup_start) begin
        kind <= KIND_SETUP;
      end else if (band_start) begin
        kind <= KIND_BAND;
      end else if (source_mode) begin
        kind <= KIND_SOURCE;
      end else begin
        kind <= KIND_TARGET;
      end
    end
  end

  // collect the products
  always_ff @(posedge clk) begin
    if (step == STEP_WAIT && product_valid) begin
      if (kind == KIND_SETUP) begin
        threshold <= product[39:0];
      end else if (!have_first) begin
        first <= product;
      end else begin
        first_minus_second <= {1'b0, first} - {1'b0, product};
        second_minus_first <= {1'b0, product} - {1'b0, first};
      end
    end
  end

  // set the member's band
  always_ff @(posedge clk) begin
    if (step == STEP_IDLE && band_start) begin
      band_result <= BAND_WITHIN;
    end else if (step == STEP_COMPARE && kind == KIND_BAND) begin
      if (greater) begin
        band_result <= BAND_OVER;
      end else if (less) begin
        band_result <= BAND_UNDER;
      end else begin
        band_result <= BAND_WITHIN;
      end
    end
  end

  // keep the best source and target of the group
  always_ff @(posedge clk) begin
    if (select_clear) begin
      source_valid <= 1'b0;
      target_valid <= 1'b0;
    end else if (step == STEP_IDLE && rank_start && rank_direct) begin
      if (source_mode) begin
        source_valid <= 1'b1;
      end else begin
        target_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_IDLE && rank_start && rank_direct && source_mode) begin
      source <= member;
      source_average <= average;
      source_weight <= weight;
    end else if (step == STEP_COMPARE && kind == KIND_SOURCE && better) begin
      source <= member;
      source_average <= average;
      source_weight <= weight;
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_IDLE && rank_start && rank_direct && !source_mode) begin
      target <= member;
      target_average <= average;
      target_weight <= weight;
    end else if (step == STEP_COMPARE && kind == KIND_TARGET && better) begin
      target <= member;
      target_average <= average;
      target_weight <= weight;
    end
  end

endmodule
