// Core stub for the crossing
module wcmp_core_stub #(
  parameter int ANSWER_CYCLES = 4,
  parameter int READY_CYCLES = 40
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rebalancer_rst_n,
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [11:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        cmd_done,
  output logic [31:0] cmd_rdata,
  output logic        rebalancer_ready
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    realtime     at;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } answer_t;

  logic [ANSWER_CYCLES-1:0] pending;
  logic [31:0] registers [32];
  int ready_count;

  // Every command answered in reset-free cycles, read by the testbench
  answer_t answers [$];

  // Clock edges that first take the reset and first leave it, read by the testbench
  realtime reset_applied [$];
  realtime reset_released [$];
  bit in_reset = 1'b0;

  // Read data is never zero, so that a zero at the APB pins cannot pass for an answer.
  function automatic logic [31:0] reset_value(int index);
    return {16'hC0DE, 4'h0, 12'(index * 4)};
  endfunction

  // answer four cycles after the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= {pending[ANSWER_CYCLES-2:0], cmd_valid};
    end
  end

  assign cmd_done = pending[ANSWER_CYCLES-1];
  assign cmd_rdata = cmd_done && !cmd_write ? registers[cmd_addr[6:2]] : '0;

  // perform the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 32; index++) begin
        registers[index] <= reset_value(index);
      end
    end else if (cmd_done) begin
      if (cmd_write) begin
        registers[cmd_addr[6:2]] <= cmd_wdata;
      end
      answers.push_back('{at: $realtime, write: cmd_write, address: cmd_addr,
                          data: cmd_write ? cmd_wdata : cmd_rdata});
    end
  end

  // record the reset edges
  always @(posedge clk) begin
    if (rst_n === 1'b0 && !in_reset) begin
      in_reset = 1'b1;
      reset_applied.push_back($realtime);
    end else if (rst_n === 1'b1 && in_reset) begin
      in_reset = 1'b0;
      reset_released.push_back($realtime);
    end
  end

  // raise ready after the member state walk
  always_ff @(posedge clk) begin
    if (!rebalancer_rst_n) begin
      ready_count <= 0;
      rebalancer_ready <= 1'b0;
    end else if (ready_count < READY_CYCLES) begin
      ready_count <= ready_count + 1;
      rebalancer_ready <= ready_count == READY_CYCLES - 1;
    end
  end

endmodule
