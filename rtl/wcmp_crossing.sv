// APB to core handshake
module wcmp_crossing (
  // APB side
  input  logic                   pclk,
  input  logic                   prst_n,
  input  logic                   test_mode,
  input  logic                   req_start,
  input  logic                   req_abort,
  input  logic                   req_write,
  input  logic [11:0]            req_addr,
  input  logic [31:0]            req_wdata,
  output logic                   req_idle,
  output logic                   req_done,
  output logic [31:0]            req_rdata,
  input  logic                   core_hold,
  output logic                   core_ready_pclk,
  output logic                   core_in_reset_pclk,

  // core side
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rebalancer_ready,
  output logic                   cmd_valid,
  output logic                   cmd_write,
  output logic [11:0]            cmd_addr,
  output logic [31:0]            cmd_wdata,
  input  logic                   cmd_done,
  input  logic [31:0]            cmd_rdata
);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  logic                   request;
  logic                   request_write;
  logic [11:0]            request_addr;
  logic [31:0]            request_wdata;
  logic                   acknowledge;
  logic                   acknowledge_pclk;
  logic [31:0]            response_data;
  logic                   request_core;
  logic                   armed;
  logic                   abandoned;
  logic                   capture;
  logic                   core_ready;
  logic                   hold_core;
  logic                   rst_n_pclk;
  logic                   request_gclk;
  logic                   command_gclk;
  logic                   response_gclk;
  core_state_t            core_state;

  // raise and drop the request
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      request <= 1'b0;
    end else if (req_start) begin
      request <= 1'b1;
    end else if (req_abort || acknowledge_pclk) begin
      request <= 1'b0;
    end
  end

  // gate the request operands
  wcmp_clock_gate u_request_gate (
    .clk       (pclk),
    .enable    (req_start),
    .test_mode (test_mode),
    .gclk      (request_gclk)
  );

  // hold the operands until the acknowledge
  always_ff @(posedge request_gclk) begin
    if (req_start) begin
      request_write <= req_write;
      request_addr <= req_addr;
      request_wdata <= req_wdata;
    end
  end

  // synchronize the acknowledge
  wcmp_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_pclk)
  );

  // A new request waits for the previous acknowledge to fall. The response data is stable
  // from the acknowledge until the next command, so it is read across without a synchronizer.
  assign req_idle = !request && !acknowledge_pclk;
  assign req_done = request && acknowledge_pclk;
  assign req_rdata = response_data;

  // synchronize the request
  wcmp_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  // After a core reset, ignore a request until it has been seen low, so that no transfer
  // that began before the reset is carried out after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_core) begin
      armed <= 1'b1;
    end
  end

  assign capture = core_state == CORE_IDLE && armed && request_core;

  // run the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      cmd_valid <= 1'b0;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      cmd_valid <= capture;
      case (core_state)
        CORE_IDLE: begin
          abandoned <= 1'b0;
          if (capture) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          // An APB reset drops the request mid-command. The command still finishes in
          // the core, but it is not acknowledged, so no later request takes its result.
          if (!request_core) begin
            abandoned <= 1'b1;
          end
          if (cmd_done) begin
            if (abandoned || !request_core) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state <= CORE_ACK;
              acknowledge <= 1'b1;
            end
          end
        end
        CORE_ACK: begin
          if (!request_core) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // gate the command operands
  wcmp_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gclk      (command_gclk)
  );

  // take the operands, stable since the request rose
  always_ff @(posedge command_gclk) begin
    if (capture) begin
      cmd_write <= request_write;
      cmd_addr <= request_addr;
      cmd_wdata <= request_wdata;
    end
  end

  // gate the response
  wcmp_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (cmd_done),
    .test_mode (test_mode),
    .gclk      (response_gclk)
  );

  // hold the response until the next command
  always_ff @(posedge response_gclk) begin
    if (cmd_done) begin
      response_data <= cmd_rdata;
    end
  end

  // synchronize the APB side's hold
  wcmp_sync #(
    .WIDTH (1)
  ) u_hold_sync (
    .clk (clk),
    .d   (core_hold),
    .q   (hold_core)
  );

  // The core reports ready only while the APB side is not waiting to see it drop, so a
  // short core reset always shows up as a low ready in the pclk domain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= rebalancer_ready && !hold_core;
    end
  end

  // report the core state to the APB side
  wcmp_sync #(
    .WIDTH (2)
  ) u_state_sync (
    .clk (pclk),
    .d   ({core_ready, rst_n}),
    .q   ({core_ready_pclk, rst_n_pclk})
  );

  assign core_in_reset_pclk = !rst_n_pclk;

endmodule
