// Core reset seen from the APB side
module wcmp_apb_reset_copy
  import wcmp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  logic [SLICES-1:0] slice_rst_n;
  logic rebalancer_rst_n;
  logic hub_rst_n;
  logic sequencer_rst_n;
  logic registers_rst_n;
  logic crossing_rst_n;
  logic counters_rst_n;
  logic ingress_rst_n;
  logic prst_n;
  logic req_start;
  logic req_abort;
  logic req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic req_idle;
  logic req_done;
  logic [31:0] req_rdata;
  logic core_hold;
  logic core_ready_pclk;
  logic core_in_reset_pclk;
  logic rebalancer_ready;
  logic cmd_valid;
  logic cmd_write;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic cmd_done;
  logic [31:0] cmd_rdata;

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

  wcmp_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .rst_n_out (prst_n)
  );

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
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_idle           (req_idle),
    .req_done           (req_done),
    .req_rdata          (req_rdata),
    .core_hold          (core_hold),
    .core_ready_pclk    (core_ready_pclk),
    .core_in_reset_pclk (core_in_reset_pclk)
  );

  wcmp_crossing u_crossing (
    .pclk               (pclk),
    .prst_n             (prst_n),
    .test_mode          (1'b0),
    .req_start          (req_start),
    .req_abort          (req_abort),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_idle           (req_idle),
    .req_done           (req_done),
    .req_rdata          (req_rdata),
    .core_hold          (core_hold),
    .core_ready_pclk    (core_ready_pclk),
    .core_in_reset_pclk (core_in_reset_pclk),
    .clk                (clk),
    .rst_n              (crossing_rst_n),
    .rebalancer_ready   (rebalancer_ready),
    .cmd_valid          (cmd_valid),
    .cmd_write          (cmd_write),
    .cmd_addr           (cmd_addr),
    .cmd_wdata          (cmd_wdata),
    .cmd_done           (cmd_done),
    .cmd_rdata          (cmd_rdata)
  );

  wcmp_core_stub u_core (
    .clk              (clk),
    .rst_n            (registers_rst_n),
    .rebalancer_rst_n (rebalancer_rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_wdata        (cmd_wdata),
    .cmd_done         (cmd_done),
    .cmd_rdata        (cmd_rdata),
    .rebalancer_ready (rebalancer_ready)
  );

endmodule

// Two copies of the APB side, crossing, reset tree and core stub run side by side on the
// same clocks and bus. The lag copy sees rst_n fall HOLD_PS later than the lead copy. Just
// after the first pclk edge that follows the lead copy's fall, the value that the lag copy's
// chosen flop took is forced into the same flop of the lead copy and released at once. The
// lead copy then runs on as if that one flop's input path were HOLD_PS longer, and only its
// APB pins are checked. The lag copy serves no other purpose.
module wcmp_apb_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import wcmp_pkg::*;

  localparam int PCLK_PS = 10000;
  localparam int PCLK_FIRST_PS = 5123;
  localparam int CLK_HIGH_PS = 335;
  localparam int CLK_LOW_PS = 336;
  localparam int RESET_PULSE_PS = 30000;
  localparam int HANG_CYCLES = 400;
  localparam int READY_POLLS = 100;
  localparam int WATCHDOG_US = 2000;
  localparam int FALLS = 9;
  localparam int FALL_PS [FALLS] = '{-100, -70, -45, -20, -5, 5, 20, 45, 100};

  // an access cut by a core reset ends by this pclk edge after the fall
  localparam int ERROR_EDGES = 4;

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic rst_n_lead = 1'b0;
  logic rst_n_lag = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [31:0] lag_prdata;
  logic lag_pready;
  logic lag_pslverr;

  wcmp_apb_reset_copy lead (
    .clk         (clk),
    .rst_n       (rst_n_lead),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  wcmp_apb_reset_copy lag (
    .clk         (clk),
    .rst_n       (rst_n_lag),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (lag_prdata),
    .apb_pready  (lag_pready),
    .apb_pslverr (lag_pslverr)
  );

  // Clocks
  initial begin
    forever begin
      clk = 1'b1;
      #(CLK_HIGH_PS * 1ps);
      clk = 1'b0;
      #(CLK_LOW_PS * 1ps);
    end
  end

  initial begin
    int first_ps;
    first_ps = PCLK_FIRST_PS;
    void'($value$plusargs("pclk_first_ps=%d", first_ps));
    #(first_ps * 1ps);
    forever begin
      pclk = 1'b1;
      #(PCLK_PS / 2 * 1ps);
      pclk = 1'b0;
      #(PCLK_PS / 2 * 1ps);
    end
  end

  // Run state
  int hold_ps = 50;
  int errors = 0;
  int accesses = 0;
  int scenarios = 0;
  bit finished = 1'b0;
  string label = "start";
  string failed [$];
  realtime fall_at;

  typedef struct {
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          hung;
    realtime     ended;
  } result_t;

  // Reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR [apb-reset] %0s: %0s", label, message);
    if (failed.size() == 0 || failed[$] != label)
      failed.push_back(label);
  endfunction

  function automatic void note(string message);
    $display("[apb-reset] %0s: %0s", label, message);
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (address)
      OFFSET_ID: return "ID";
      OFFSET_CORE_STATE: return "CORE_STATE";
      OFFSET_CTRL: return "CTRL";
      OFFSET_TOLERANCE: return "TOLERANCE";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  function automatic logic [31:0] stub_reset_value(logic [11:0] address);
    return {16'hC0DE, 4'h0, address};
  endfunction

  task automatic finish_run();
    string list = "";
    finished = 1'b1;
    $display("[apb-reset] %0d scenarios, %0d accesses checked, path difference %0d ps", scenarios, accesses, hold_ps);
    foreach (failed[index])
      list = {list, index == 0 ? "" : " ", failed[index]};
    if (failed.size() > 0)
      $display("[apb-reset] failed: %0s", list);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("[apb-reset] %0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "APB reset testbench failed with %0d errors", errors);
    end
  endtask

  initial begin
    #(WATCHDOG_US * 1us);
    if (!finished) begin
      fail($sformatf("watchdog after %0d us", WATCHDOG_US));
      finish_run();
    end
  end

  // APB master

  // Start just after a pclk edge. The setup phase is sampled at the next edge.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output result_t result);
    int first_answer = lead.u_core.answers.size();
    bit core_register = address >= OFFSET_CTRL && address <= OFFSET_LAST;

    result = '{data: '0, error: 1'b0, waits: 0, hung: 1'b0, ended: 0.0};
    accesses++;

    // setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    @(posedge pclk);

    // access phase
    #1ns;
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready !== 1'b0)
        break;
      result.waits++;
      if (result.waits >= HANG_CYCLES) begin
        result.hung = 1'b1;
        break;
      end
    end
    result.ended = $realtime;
    result.data = apb_prdata;
    result.error = apb_pslverr;

    if (result.hung) begin
      fail($sformatf("%0s %0s hung, apb_pready low for %0d pclk cycles (request %b, state %0s, req_idle %b)",
                     register_name(address), write ? "write" : "read", HANG_CYCLES,
                     lead.u_crossing.request, lead.u_apb.state.name(), lead.u_crossing.req_idle));
      // free the bus with an APB reset, the only way out for software
      presetn = 1'b0;
      @(posedge pclk);
      #1ns;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      presetn = 1'b1;
      repeat (3) @(posedge pclk);
    end else if ($isunknown({apb_pready, apb_pslverr}) || (!write && !apb_pslverr && $isunknown(apb_prdata))) begin
      fail($sformatf("%0s ended with an unknown response (pready %b, pslverr %b, prdata %h)",
                     register_name(address), apb_pready, apb_pslverr, apb_prdata));
    end
    #1ns;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // an access that ends without an error returns what the core answered during it
    if (!result.hung && !result.error && core_register) begin
      bit answered = 1'b0;
      bit matched = 1'b0;
      logic [31:0] answer = '0;
      for (int index = first_answer; index < lead.u_core.answers.size(); index++) begin
        if (lead.u_core.answers[index].write == write && lead.u_core.answers[index].address == address
            && lead.u_core.answers[index].at <= result.ended) begin
          answered = 1'b1;
          answer = lead.u_core.answers[index].data;
          if (write ? answer == data : answer == result.data)
            matched = 1'b1;
        end
      end
      if (!answered)
        fail($sformatf("%0s %0s ended without apb_pslverr, but the core never %0s it",
                       register_name(address), write ? "write" : "read", write ? "performed" : "answered"));
      else if (!matched && write)
        fail($sformatf("%0s write of %h ended without apb_pslverr, but the core wrote %h",
                       register_name(address), data, answer));
      else if (!matched)
        fail($sformatf("%0s read ended without apb_pslverr with %h, where the core answered %h",
                       register_name(address), result.data, answer));
    end

    // local registers
    if (!result.hung && !write && address == OFFSET_ID && (result.error || result.data != ENGINE_ID))
      fail($sformatf("ID read gave %h, error %b", result.data, result.error));
    if (!result.hung && !write && address == OFFSET_CORE_STATE
        && (result.error || result.data[31:2] != '0 || result.data[1:0] == 2'b11))
      fail($sformatf("CORE_STATE read gave %h, error %b", result.data, result.error));
  endtask

  task automatic next_edge();
    @(posedge pclk);
    #1ns;
  endtask

  task automatic access_ok(input bit write, input logic [11:0] address, input logic [31:0] data,
                           output result_t result);
    next_edge();
    transfer(write, address, data, result);
    if (!result.hung && result.error)
      fail($sformatf("%0s %0s ended with apb_pslverr while the core was ready",
                     register_name(address), write ? "write" : "read"));
  endtask

  // Poll CORE_STATE until the core reads ready and out of reset.
  task automatic wait_core_ready(output int polls);
    result_t result;
    polls = 0;
    do begin
      next_edge();
      transfer(1'b0, OFFSET_CORE_STATE, '0, result);
      polls++;
    end while (!result.hung && result.data != 32'h2 && polls < READY_POLLS);
    if (result.data != 32'h2)
      fail($sformatf("CORE_STATE never read 0x2 in %0d reads", READY_POLLS));
  endtask

  // Apply both resets to both copies.
  task automatic reset_all();
    presetn = 1'b0;
    rst_n_lead = 1'b0;
    rst_n_lag = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(posedge pclk);
    #3ns;
    rst_n_lead = 1'b1;
    rst_n_lag = 1'b1;
    presetn = 1'b1;

    // let the APB side leave its reset, which answers every access with an error
    repeat (3) @(posedge pclk);
  endtask

  // Core reset and delayed flop

  // Pulse rst_n with the lead copy's fall fall_ps after the pclk edge edges_ahead periods from
  // now, then hold back the chosen flop of the lead copy. Call it on a pclk edge.
  task automatic core_reset_pulse(input int edges_ahead, input int fall_ps, input string flop);
    fork
      begin
        #((edges_ahead * PCLK_PS + fall_ps) * 1ps);
        rst_n_lead = 1'b0;
        fall_at = $realtime;
      end
      begin
        #((edges_ahead * PCLK_PS + fall_ps + (flop == "none" ? 0 : hold_ps)) * 1ps);
        rst_n_lag = 1'b0;
      end
      begin
        #((edges_ahead * PCLK_PS + fall_ps + RESET_PULSE_PS) * 1ps);
        rst_n_lead = 1'b1;
        rst_n_lag = 1'b1;
      end
      begin
        #((edges_ahead * PCLK_PS + fall_ps) * 1ps);
        @(posedge pclk);
        #1ps;
        hold_back(flop);
      end
    join
  endtask

  task automatic hold_back(input string flop);
    logic lead_value;
    logic lag_value;
    case (flop)
      "request": begin
        lead_value = lead.u_crossing.request;
        lag_value = lag.u_crossing.request;
        if (lag_value)
          force lead.u_crossing.request = 1'b1;
        else
          force lead.u_crossing.request = 1'b0;
        release lead.u_crossing.request;
      end
      "pslverr_q": begin
        lead_value = lead.u_apb.pslverr_q;
        lag_value = lag.u_apb.pslverr_q;
        if (lag_value)
          force lead.u_apb.pslverr_q = 1'b1;
        else
          force lead.u_apb.pslverr_q = 1'b0;
        release lead.u_apb.pslverr_q;
      end
      default: return;
    endcase
    if (lead_value !== lag_value)
      note($sformatf("%0s held back, took %b where the lead copy took %b", flop, lag_value, lead_value));
  endtask

  // Scenarios

  // Case A: a CTRL write whose setup phase is sampled at the edge near the fall.
  // Case B: a TOLERANCE read that waits for the core at the edge near the fall.
  task automatic run_scenario(input string which, input string flop, input int fall_ps);
    result_t result;
    result_t after;
    int polls;
    int first_answer;
    bit is_write = which == "A";
    logic [11:0] address = is_write ? OFFSET_CTRL : OFFSET_TOLERANCE;
    logic [31:0] pattern = 32'h00A5_0000 | 32'(scenarios + 1);
    bit answered_before = 1'b0;

    label = $sformatf("%0s/%0s/%0dps", which, flop, fall_ps);
    scenarios++;

    // bring both copies up with the core ready
    reset_all();
    wait_core_ready(polls);
    access_ok(1'b1, OFFSET_TOLERANCE, pattern, result);
    access_ok(1'b0, OFFSET_TOLERANCE, '0, result);
    access_ok(1'b1, OFFSET_CTRL, 32'h1, result);

    // the access under test, with the core reset near the chosen edge
    @(posedge pclk);
    first_answer = lead.u_core.answers.size();
    fork
      core_reset_pulse(is_write ? 1 : 2, fall_ps, flop);
      begin
        #1ns;
        transfer(is_write, address, is_write ? ~pattern : '0, result);
      end
    join
    if (result.hung)
      return;
    for (int index = first_answer; index < lead.u_core.answers.size(); index++)
      if (!lead.u_core.answers[index].write && lead.u_core.answers[index].address == address
          && lead.u_core.answers[index].at < fall_at)
        answered_before = 1'b1;

    // An access cut by the core reset must end with an error soon after the fall. A read whose
    // answer the core had sent before rst_n fell may instead return that answer.
    if (!result.error && !(answered_before && !is_write))
      fail($sformatf("%0s %0s cut by the core reset ended without apb_pslverr (prdata %h, %0d wait states)",
                     register_name(address), is_write ? "write" : "read", result.data, result.waits));
    else if (result.ended - fall_at > ERROR_EDGES * PCLK_PS * 1ps)
      fail($sformatf("%0s %0s ended %0.3f ns after the fall, beyond %0d pclk edges",
                     register_name(address), is_write ? "write" : "read", (result.ended - fall_at) / 1ns,
                     ERROR_EDGES));
    note($sformatf("%0s %0s ended %0s after %0d wait state%0s", register_name(address), is_write ? "write" : "read",
                   result.error ? "with apb_pslverr" : $sformatf("with %h", result.data), result.waits,
                   result.waits == 1 ? "" : "s"));

    // once the core is ready again the crossing must serve a core access
    wait_core_ready(polls);
    next_edge();
    transfer(1'b0, address, '0, after);
    if (after.hung)
      return;
    if (after.error)
      fail($sformatf("%0s read after %0d CORE_STATE polls ended with apb_pslverr", register_name(address), polls));
    else if (after.data != stub_reset_value(address))
      fail($sformatf("%0s read after the core reset gave %h, expected its reset value %h",
                     register_name(address), after.data, stub_reset_value(address)));
    else
      note($sformatf("%0s read after %0d CORE_STATE polls gave %h", register_name(address), polls, after.data));
  endtask

  initial begin
    static string flops [3] = '{"none", "request", "pslverr_q"};
    void'($value$plusargs("hold_ps=%d", hold_ps));
    $display("[apb-reset] pclk %0d ps, clk %0d ps, path difference %0d ps", PCLK_PS, CLK_HIGH_PS + CLK_LOW_PS, hold_ps);

    foreach (flops[flop])
      foreach (FALL_PS[fall])
        run_scenario("A", flops[flop], FALL_PS[fall]);
    foreach (flops[flop])
      foreach (FALL_PS[fall])
        run_scenario("B", flops[flop], FALL_PS[fall]);

    label = "end";
    finish_run();
  end

endmodule
