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
  localparam int ORDER_WATCHDOG_US = 20000;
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

  // Scenario set
  function automatic bit order_wanted();
    string set_name;
    return $value$plusargs("scenarios=%s", set_name) && set_name == "order";
  endfunction

  bit order_set = order_wanted();

  // Clocks
  int clk_high_ps = CLK_HIGH_PS;
  int clk_low_ps = CLK_LOW_PS;
  int pclk_high_ps = PCLK_PS / 2;
  int pclk_low_ps = PCLK_PS / 2;
  bit clk_running = 1'b1;
  bit pclk_running = 1'b1;

  // A clock that is stopped finishes its cycle and stays low. It restarts with a rising edge.
  initial begin
    forever begin
      wait (clk_running);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
      #(clk_low_ps * 1ps);
    end
  end

  initial begin
    int first_ps;
    first_ps = PCLK_FIRST_PS;
    void'($value$plusargs("pclk_first_ps=%d", first_ps));
    #(first_ps * 1ps);
    forever begin
      wait (pclk_running);
      pclk = 1'b1;
      #(pclk_high_ps * 1ps);
      pclk = 1'b0;
      #(pclk_low_ps * 1ps);
    end
  end

  // Run state
  int hold_ps = 50;
  int errors = 0;
  int accesses = 0;
  int scenarios = 0;
  int late_requests = 0;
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
      OFFSET_EPOCH: return "EPOCH";
      OFFSET_AVG_INTERVAL: return "AVG_INTERVAL";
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
    if (order_set)
      $display("[apb-reset] %0d scenarios, %0d accesses checked in %0.1f us, %0d requests at the core after its reset",
               scenarios, accesses, $realtime / 1us, late_requests);
    else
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
    int watchdog_us;
    watchdog_us = order_set ? ORDER_WATCHDOG_US : WATCHDOG_US;
    #(watchdog_us * 1us);
    if (!finished) begin
      fail($sformatf("watchdog after %0d us", watchdog_us));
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

  // Order scenarios

  typedef struct {
    string name;
    int    pclk_high_ps;
    int    pclk_low_ps;
    int    clk_high_ps;
    int    clk_low_ps;
  } ratio_t;

  localparam int RATIOS = 5;
  ratio_t ratios [RATIOS] = '{
    '{"1:1", 5000, 5000, 5000, 5000},
    '{"2:1", 5000, 5000, 2500, 2500},
    '{"3:1", 5000, 4999, 1667, 1666},
    '{"10:0.671", 5000, 5000, CLK_HIGH_PS, CLK_LOW_PS},
    '{"7:3.3", 3500, 3500, 1650, 1650}
  };

  // Start clk this long after pclk. With these periods and pulses no edge of one clock then
  // meets an edge of the other or a reset edge, whose order zero-delay simulation would pick.
  localparam int CLK_PHASE_PS = 1320;

  localparam int PULSES = 4;
  localparam int PULSE_PS [PULSES] = '{300, 3000, 12000, 34000};
  localparam int EARLY_PS = 1900;
  localparam int LATE_PS = 200;
  localparam int LATE_RESTART_CLK_CYCLES = 60;

  typedef struct {
    bit    write;
    int    ratio;
    int    setup_edge;
    bit    busy;
    string offset;
    int    pulse_ps;
    string presetn_mode;
    string stop_mode;
  } order_case_t;

  string only_scenario = "";
  realtime pclk_edges [$];
  realtime request_core_at;
  realtime request_raised_at;

  // record the edges and the request at the core
  always @(posedge pclk) begin
    if (order_set)
      pclk_edges.push_back($realtime);
  end

  always @(posedge clk) begin
    if (order_set && lead.u_crossing.request_core === 1'b1)
      request_core_at = $realtime;
  end

  always @(posedge lead.u_crossing.request) begin
    if (order_set)
      request_raised_at = $realtime;
  end

  function automatic bit acknowledge_clears_next();
    return lead.u_crossing.request === 1'b0 && lead.u_crossing.acknowledge_pclk === 1'b1
           && lead.u_crossing.u_acknowledge_sync.first_stage === 1'b0;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic int pclk_period_ps();
    return pclk_high_ps + pclk_low_ps;
  endfunction

  function automatic string pulse_name(int pulse_ps);
    if (pulse_ps % 1000 == 0)
      return $sformatf("%0dns", pulse_ps / 1000);
    return $sformatf("%0d.%0dns", pulse_ps / 1000, pulse_ps % 1000 / 100);
  endfunction

  function automatic string case_name(order_case_t order_case);
    string prefix = $sformatf("%0s/%0s", order_case.write ? "W" : "R", ratios[order_case.ratio].name);
    string place = $sformatf("e%0d%0s", order_case.setup_edge, order_case.busy ? "busy" : "");
    string pulse = pulse_name(order_case.pulse_ps);
    if (order_case.presetn_mode != "none")
      return $sformatf("%0s/presetn-%0s/%0s/%0s", prefix, order_case.presetn_mode, place, pulse);
    if (order_case.stop_mode != "none")
      return $sformatf("%0s/stop-%0s/%0s/%0s", prefix, order_case.stop_mode, place, pulse);
    return $sformatf("%0s/%0s/%0s/%0s", prefix, place, order_case.offset, pulse);
  endfunction

  // Stop both clocks, then start them again at this ratio with a fixed phase.
  task automatic start_clocks(input int ratio);
    clk_running = 1'b0;
    pclk_running = 1'b0;
    #((pclk_period_ps() + clk_high_ps + clk_low_ps + 1000) * 1ps);
    pclk_high_ps = ratios[ratio].pclk_high_ps;
    pclk_low_ps = ratios[ratio].pclk_low_ps;
    clk_high_ps = ratios[ratio].clk_high_ps;
    clk_low_ps = ratios[ratio].clk_low_ps;
    pclk_running = 1'b1;
    #(CLK_PHASE_PS * 1ps);
    clk_running = 1'b1;
  endtask

  // Count the pclk edges after the fall up to the first one at or after the given time.
  function automatic int edge_after_fall(realtime at);
    int count = 0;
    foreach (pclk_edges[index]) begin
      if (pclk_edges[index] > fall_at)
        count++;
      if (pclk_edges[index] >= at)
        return count;
    end
    return 0;
  endfunction

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    result_t result;
    access_ok(1'b0, address, '0, result);
    if (!result.hung && !result.error && result.data != expected)
      fail($sformatf("%0s read gave %h, expected %0s %h", register_name(address), result.data, what, expected));
  endtask

  task automatic run_order_scenario(input order_case_t order_case);
    result_t result;
    int polls;
    int first_answer;
    int first_applied;
    int measured_edge;
    int period_ps;
    longint origin_ps;
    longint fall_ps;
    longint setup_ps;
    longint presetn_fall_ps;
    longint presetn_rise_ps;
    longint restart_ps;
    realtime setup_at;
    realtime applied_at;
    realtime released_at;
    bit is_write = order_case.write;
    bit presetn_used = order_case.presetn_mode != "none";
    bit stopped = order_case.stop_mode != "none";
    logic [11:0] address = is_write ? OFFSET_EPOCH : OFFSET_TOLERANCE;
    logic [31:0] pattern = 32'h5A00_0000 | 32'(scenarios + 1);
    logic [31:0] cut = 32'hA500_0000 | 32'(scenarios + 1);
    logic [31:0] fresh = 32'h3C00_0000 | 32'(scenarios + 1);
    string ending;

    if (only_scenario != "" && case_name(order_case) != only_scenario)
      return;
    label = case_name(order_case);
    scenarios++;

    // bring the logic up on these clocks with both registers loaded
    start_clocks(order_case.ratio);
    period_ps = pclk_period_ps();
    next_edge();
    reset_all();
    wait_core_ready(polls);
    access_ok(1'b1, OFFSET_EPOCH, pattern, result);
    access_ok(1'b1, OFFSET_TOLERANCE, ~pattern, result);

    // place the setup phase, the core reset and the APB reset
    if (order_case.busy) begin
      // Set up on the last edge at which the previous acknowledge still holds req_idle low, so
      // that the access waits one cycle and raises its request on the second edge.
      for (int waited = 0; !acknowledge_clears_next(); waited++) begin
        if (waited == 20 || lead.u_crossing.acknowledge_pclk !== 1'b1) begin
          fail("no edge left with the previous acknowledge still in the synchronizer");
          return;
        end
        next_edge();
      end
      origin_ps = now_ps() - 1000;
      setup_ps = now_ps();
      fall_ps = origin_ps + (order_case.offset == "early" ? EARLY_PS
                           : order_case.offset == "mid" ? period_ps / 2 : period_ps - LATE_PS);
    end else if (stopped) begin
      repeat (4) @(posedge pclk);
      origin_ps = now_ps();
      fall_ps = origin_ps + period_ps + 2000;
      restart_ps = fall_ps + order_case.pulse_ps
                   + (order_case.stop_mode == "soon" ? 1000 : LATE_RESTART_CLK_CYCLES * (clk_high_ps + clk_low_ps));
      setup_ps = order_case.setup_edge == 1 ? restart_ps - 1000 : restart_ps + 1000;
      pclk_running = 1'b0;
    end else begin
      repeat (4) @(posedge pclk);
      origin_ps = now_ps();
      setup_ps = origin_ps + 3 * period_ps + 1000;
      fall_ps = origin_ps + (4 - order_case.setup_edge) * period_ps
                + (order_case.offset == "early" ? EARLY_PS
                   : order_case.offset == "mid" ? period_ps / 2 : period_ps - LATE_PS);
    end
    case (order_case.presetn_mode)
      "cover": begin
        presetn_fall_ps = fall_ps - period_ps;
        presetn_rise_ps = fall_ps + order_case.pulse_ps + 2 * period_ps;
      end
      "inside": begin
        presetn_fall_ps = origin_ps + 4 * period_ps + period_ps / 2;
        presetn_rise_ps = presetn_fall_ps + order_case.pulse_ps + 2 * period_ps;
      end
      "lead": begin
        presetn_fall_ps = fall_ps - period_ps;
        presetn_rise_ps = fall_ps + order_case.pulse_ps / 2;
      end
      "within": begin
        presetn_fall_ps = fall_ps + order_case.pulse_ps / 4;
        presetn_rise_ps = fall_ps + order_case.pulse_ps * 3 / 4;
      end
      default: ;
    endcase
    pclk_edges.delete();
    first_answer = lead.u_core.answers.size();
    first_applied = lead.u_core.reset_applied.size();
    request_core_at = 0.0;
    request_raised_at = 0.0;

    // run the access under test
    fork
      begin
        #((fall_ps - now_ps()) * 1ps);
        rst_n_lead = 1'b0;
        rst_n_lag = 1'b0;
        fall_at = $realtime;
        #(order_case.pulse_ps * 1ps);
        rst_n_lead = 1'b1;
        rst_n_lag = 1'b1;
      end
      begin
        if (presetn_used) begin
          #((presetn_fall_ps - now_ps()) * 1ps);
          presetn = 1'b0;
          #((presetn_rise_ps - presetn_fall_ps) * 1ps);
          presetn = 1'b1;
        end
      end
      begin
        if (stopped) begin
          #((restart_ps - now_ps()) * 1ps);
          pclk_running = 1'b1;
        end
      end
      begin
        #((setup_ps - now_ps()) * 1ps);
        setup_at = $realtime;
        transfer(is_write, address, is_write ? cut : '0, result);
      end
    join
    if (result.hung)
      return;

    // check the placement
    measured_edge = edge_after_fall(setup_at + 1ps);
    if (measured_edge != order_case.setup_edge)
      fail($sformatf("setup phase sampled at pclk edge %0d after the fall, placed for edge %0d", measured_edge,
                     order_case.setup_edge));

    // An access set up before the APB side sees the reset ends with an error after at most two
    // wait states, and one set up later ends at once.
    ending = result.error ? "with apb_pslverr" : $sformatf("with %h", result.data);
    if (!result.error)
      fail($sformatf("%0s %0s set up at edge %0d after the fall ended without apb_pslverr (prdata %h)",
                     register_name(address), is_write ? "write" : "read", measured_edge, result.data));
    else if (result.waits > (measured_edge >= 3 ? 0 : 2))
      fail($sformatf("%0s %0s set up at edge %0d after the fall ended after %0d wait states",
                     register_name(address), is_write ? "write" : "read", measured_edge, result.waits));
    note($sformatf("%0s %0s set up at edge %0d ended %0s after %0d wait state%0s, %0s", register_name(address),
                   is_write ? "write" : "read", measured_edge, ending, result.waits, result.waits == 1 ? "" : "s",
                   request_raised_at > fall_at
                   ? $sformatf("request raised at edge %0d", edge_after_fall(request_raised_at))
                   : "no request raised"));

    // let the APB side leave its reset
    if (presetn_used)
      repeat (3) @(posedge pclk);
    wait_core_ready(polls);

    // check that nothing was performed after the core's reset
    if (lead.u_core.reset_applied.size() <= first_applied) begin
      fail("the core stub took no reset");
    end else begin
      applied_at = lead.u_core.reset_applied[first_applied];
      released_at = lead.u_core.reset_released[first_applied];
      for (int index = first_answer; index < lead.u_core.answers.size(); index++) begin
        if (lead.u_core.answers[index].at > applied_at)
          fail($sformatf("core performed %0s %0s (%h) %0.3f ns after the fall, after its reset from %0.3f to %0.3f ns",
                         register_name(lead.u_core.answers[index].address),
                         lead.u_core.answers[index].write ? "write" : "read", lead.u_core.answers[index].data,
                         (lead.u_core.answers[index].at - fall_at) / 1ns, (applied_at - fall_at) / 1ns,
                         (released_at - fall_at) / 1ns));
        else
          note($sformatf("core performed %0s %0s %0.3f ns after the fall, before its reset",
                         register_name(lead.u_core.answers[index].address),
                         lead.u_core.answers[index].write ? "write" : "read",
                         (lead.u_core.answers[index].at - fall_at) / 1ns));
      end
      if (request_core_at > released_at) begin
        late_requests++;
        note($sformatf("request at the core %0.3f ns after the fall, after its reset from %0.3f to %0.3f ns",
                       (request_core_at - fall_at) / 1ns, (applied_at - fall_at) / 1ns,
                       (released_at - fall_at) / 1ns));
      end
    end

    // read the reset values back and land a fresh write
    expect_read(OFFSET_EPOCH, stub_reset_value(OFFSET_EPOCH), "its reset value");
    expect_read(OFFSET_TOLERANCE, stub_reset_value(OFFSET_TOLERANCE), "its reset value");
    access_ok(1'b1, OFFSET_AVG_INTERVAL, fresh, result);
    expect_read(OFFSET_AVG_INTERVAL, fresh, "the value written");
    note($sformatf("core ready after %0d CORE_STATE polls", polls));
  endtask

  task automatic run_order_set();
    static string offsets [3] = '{"early", "mid", "late"};
    static string presetn_modes [4] = '{"cover", "inside", "lead", "within"};
    static string stop_modes [2] = '{"soon", "late"};
    static int short_long [2] = '{300, 34000};
    order_case_t order_case;

    void'($value$plusargs("scenario=%s", only_scenario));
    $display("[apb-reset] order scenarios over %0d clock ratios", RATIOS);
    for (int ratio = 0; ratio < RATIOS; ratio++) begin
      for (int write = 1; write >= 0; write--) begin

        // sweep the pulse and the fall across the cycle
        for (int setup_edge = 1; setup_edge <= 3; setup_edge++) begin
          for (int busy = 0; busy <= (setup_edge == 1 ? 1 : 0); busy++) begin
            foreach (offsets[offset]) begin
              foreach (PULSE_PS[pulse]) begin
                order_case = '{write: write, ratio: ratio, setup_edge: setup_edge, busy: busy,
                               offset: offsets[offset], pulse_ps: PULSE_PS[pulse], presetn_mode: "none",
                               stop_mode: "none"};
                run_order_scenario(order_case);
              end
            end
          end
        end

        // assert presetn around the core reset
        foreach (presetn_modes[mode]) begin
          for (int setup_edge = 1; setup_edge <= 2; setup_edge++) begin
            foreach (short_long[pulse]) begin
              order_case = '{write: write, ratio: ratio, setup_edge: setup_edge, busy: 1'b0, offset: "early",
                             pulse_ps: short_long[pulse], presetn_mode: presetn_modes[mode], stop_mode: "none"};
              run_order_scenario(order_case);
            end
          end
        end

        // reset the core while pclk is stopped
        foreach (stop_modes[mode]) begin
          for (int setup_edge = 1; setup_edge <= 2; setup_edge++) begin
            foreach (short_long[pulse]) begin
              order_case = '{write: write, ratio: ratio, setup_edge: setup_edge, busy: 1'b0, offset: "early",
                             pulse_ps: short_long[pulse], presetn_mode: "none", stop_mode: stop_modes[mode]};
              run_order_scenario(order_case);
            end
          end
        end
      end
    end
  endtask

  initial begin
    static string flops [3] = '{"none", "request", "pslverr_q"};
    void'($value$plusargs("hold_ps=%d", hold_ps));
    if (order_set) begin
      run_order_set();
      label = "end";
      finish_run();
    end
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
