// Core register file
module wcmp_registers
  import wcmp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // command from the crossing
  input  logic                   cmd_valid,
  input  logic                   cmd_write,
  input  logic [11:0]            cmd_addr,
  input  logic [31:0]            cmd_wdata,
  output logic                   cmd_done,
  output logic [31:0]            cmd_rdata,

  // operations for the sequencer
  output logic                   op_start,
  output logic [CMD_CODE_W-1:0]   op_code,
  output logic [BUCKET_W-1:0]    op_addr,
  output logic [31:0]            op_data0,
  output logic [15:0]            op_data1,
  input  logic                   op_done,
  input  logic                   result_valid,
  input  logic [63:0]            result_data,
  output logic [31:0]            epoch_length,
  output logic                   epoch_write,

  // status
  input  logic [31:0]            move_status,
  input  logic [31:0]            move_count,
  output logic [3:0]             counter_index,
  input  logic [31:0]            counter_data
);

  typedef enum logic [1:0] {
    REGS_IDLE,
    REGS_READ,
    REGS_OPERATION
  } regs_state_t;

  regs_state_t       state;
  logic              write;
  logic              bank_enable;
  logic              bank_gclk;
  logic              ctrl_enable;
  logic [23:0]       avg_interval;
  logic [23:0]       tolerance;
  logic [11:0]       op_addr_q;
  logic [31:0]       op_data0_q;
  logic [31:0]       op_data1_q;
  logic [31:0]       result_lo;
  logic [31:0]       result_hi;
  logic              config_copy;
  logic [1:0]        config_index;
  logic [31:0]       config_value;
  logic [31:0]       read_data;
  logic              start_command;

  assign write = cmd_valid && cmd_write;

  // gate the register bank
  assign bank_enable = write || result_valid || !rst_n;

  wcmp_clock_gate u_bank_gate (
    .clk       (clk),
    .enable    (bank_enable),
    .test_mode (test_mode),
    .gclk      (bank_gclk)
  );

  // write the configuration and operands
  always_ff @(posedge bank_gclk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      epoch_length <= '0;
      avg_interval <= '0;
      tolerance <= '0;
      op_addr_q <= '0;
      op_data0_q <= '0;
      op_data1_q <= '0;
      result_lo <= '0;
      result_hi <= '0;
    end else begin
      if (write && cmd_addr == OFFSET_CTRL) begin
        ctrl_enable <= cmd_wdata[0];
      end
      if (write && cmd_addr == OFFSET_EPOCH) begin
        epoch_length <= cmd_wdata;
      end
      if (write && cmd_addr == OFFSET_AVG_INTERVAL) begin
        avg_interval <= cmd_wdata[23:0];
      end
      if (write && cmd_addr == OFFSET_TOLERANCE) begin
        tolerance <= cmd_wdata[23:0];
      end
      if (write && cmd_addr == OFFSET_OP_ADDR) begin
        op_addr_q <= cmd_wdata[11:0];
      end
      if (write && cmd_addr == OFFSET_OP_DATA0) begin
        op_data0_q <= cmd_wdata;
      end
      if (write && cmd_addr == OFFSET_OP_DATA1) begin
        op_data1_q <= cmd_wdata;
      end
      if (result_valid) begin
        result_lo <= result_data[31:0];
        result_hi <= result_data[63:32];
      end
    end
  end

  // copy CTRL, AVG_INTERVAL and TOLERANCE writes to the rebalancer
  always_comb begin
    config_copy = 1'b0;
    config_index = 2'd0;
    config_value = cmd_wdata;
    if (write && cmd_addr == OFFSET_CTRL) begin
      config_copy = 1'b1;
      config_index = RB_CFG_CTRL[1:0];
      config_value = {31'd0, cmd_wdata[0]};
    end else if (write && cmd_addr == OFFSET_AVG_INTERVAL) begin
      config_copy = 1'b1;
      config_index = RB_CFG_INTERVAL[1:0];
      config_value = {8'd0, cmd_wdata[23:0]};
    end else if (write && cmd_addr == OFFSET_TOLERANCE) begin
      config_copy = 1'b1;
      config_index = RB_CFG_TOLERANCE[1:0];
      config_value = {8'd0, cmd_wdata[23:0]};
    end
  end

  assign start_command = write && cmd_addr == OFFSET_OP_CMD && cmd_wdata[3:0] <= CMD_LAST;

  // start an operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_start <= 1'b0;
      op_code <= CMD_TABLE_WR;
    end else begin
      op_start <= 1'b0;
      if (state == REGS_IDLE && config_copy) begin
        op_start <= 1'b1;
        op_code <= CMD_CONFIG_WR;
      end else if (state == REGS_IDLE && start_command) begin
        op_start <= 1'b1;
        op_code <= cmd_wdata[CMD_CODE_W-1:0];
      end
    end
  end

  // Hold the operands for the whole operation. A copy takes its own, so that OP_ADDR and
  // OP_DATA0 keep what software wrote.
  always_ff @(posedge clk) begin
    if (state == REGS_IDLE && config_copy) begin
      op_addr <= {10'd0, config_index};
      op_data0 <= config_value;
    end else if (state == REGS_IDLE && start_command) begin
      op_addr <= op_addr_q;
      op_data0 <= op_data0_q;
    end
  end

  assign op_data1 = op_data1_q[15:0];

  // select the read data
  assign counter_index = cmd_addr[5:2];

  always_comb begin
    read_data = '0;
    case (cmd_addr)
      OFFSET_CTRL: read_data = {31'd0, ctrl_enable};
      OFFSET_EPOCH: read_data = epoch_length;
      OFFSET_AVG_INTERVAL: read_data = {8'd0, avg_interval};
      OFFSET_TOLERANCE: read_data = {8'd0, tolerance};
      OFFSET_OP_ADDR: read_data = {20'd0, op_addr_q};
      OFFSET_OP_DATA0: read_data = op_data0_q;
      OFFSET_OP_DATA1: read_data = op_data1_q;
      OFFSET_RESULT_LO: read_data = result_lo;
      OFFSET_RESULT_HI: read_data = result_hi;
      OFFSET_MOVE_STATUS: read_data = move_status;
      OFFSET_MOVE_COUNT: read_data = move_count;
      default: begin
        if (cmd_addr >= OFFSET_LANE_LOOKUPS && cmd_addr <= OFFSET_LAST) begin
          read_data = counter_data;
        end
      end
    endcase
  end

  // Reads take one extra cycle for the counter read register. Writes that start an
  // operation end when the sequencer has finished it, and the rest end at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= REGS_IDLE;
      cmd_done <= 1'b0;
      epoch_write <= 1'b0;
    end else begin
      cmd_done <= 1'b0;
      epoch_write <= write && cmd_addr == OFFSET_EPOCH;
      case (state)
        REGS_IDLE: begin
          if (cmd_valid && !cmd_write) begin
            state <= REGS_READ;
          end else if (config_copy || start_command) begin
            state <= REGS_OPERATION;
          end else if (write) begin
            cmd_done <= 1'b1;
          end
        end
        REGS_READ: begin
          state <= REGS_IDLE;
          cmd_done <= 1'b1;
        end
        REGS_OPERATION: begin
          if (op_done) begin
            state <= REGS_IDLE;
            cmd_done <= 1'b1;
          end
        end
        default: begin
          state <= REGS_IDLE;
        end
      endcase
    end
  end

  // return the read data with the done pulse
  always_ff @(posedge clk) begin
    cmd_rdata <= state == REGS_READ ? read_data : '0;
  end

endmodule
