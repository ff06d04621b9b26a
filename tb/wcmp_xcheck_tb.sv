// Engine four-state check
module wcmp_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import wcmp_pkg::*;

  localparam int LANES = ENGINE_LANES;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int READY_POLLS = 200;
  localparam int LATENCY = 9;
  localparam logic [7:0] GROUP = 8'd1;
  localparam int GROUP_BUCKETS = 16;
  localparam int GROUP_MEMBERS = 4;

  // engine ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic req_valid [LANES];
  logic [KEY_W-1:0] req_key [LANES];
  logic [GROUP_W-1:0] req_group [LANES];
  logic [TAG_W-1:0] req_tag [LANES];
  logic rsp_valid [LANES];
  logic [MEMBER_W-1:0] rsp_member [LANES];
  logic [TAG_W-1:0] rsp_tag [LANES];
  logic [STATUS_W-1:0] rsp_status [LANES];
  logic ld_valid = 1'b0;
  logic [MEMBER_W-1:0] ld_member = '0;
  logic [LOAD_W-1:0] ld_load = '0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;

  // run state
  string xinput = "";
  bit inject = 1'b0;
  bit checking = 1'b0;
  int checked_cycles = 0;
  int requests = 0;
  int results = 0;

  // An input named by +xinput is driven to x once the group is configured.
  logic apb_psel_pin;
  logic lk00_req_valid_pin;

  assign apb_psel_pin = (inject && xinput == "apb_psel") ? 1'bx : apb_psel;
  assign lk00_req_valid_pin = (inject && xinput == "lk00_req_valid") ? 1'bx : req_valid[0];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      req_valid[lane] = 1'b0;
      req_key[lane] = '0;
      req_group[lane] = '0;
      req_tag[lane] = '0;
    end
  end

  wcmp_engine dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .lk00_req_valid(lk00_req_valid_pin), .lk00_req_key(req_key[0]), .lk00_req_group(req_group[0]), .lk00_req_tag(req_tag[0]),
    .lk00_rsp_valid(rsp_valid[0]), .lk00_rsp_member(rsp_member[0]), .lk00_rsp_tag(rsp_tag[0]), .lk00_rsp_status(rsp_status[0]),
    .lk01_req_valid(req_valid[1]), .lk01_req_key(req_key[1]), .lk01_req_group(req_group[1]), .lk01_req_tag(req_tag[1]),
    .lk01_rsp_valid(rsp_valid[1]), .lk01_rsp_member(rsp_member[1]), .lk01_rsp_tag(rsp_tag[1]), .lk01_rsp_status(rsp_status[1]),
    .lk10_req_valid(req_valid[2]), .lk10_req_key(req_key[2]), .lk10_req_group(req_group[2]), .lk10_req_tag(req_tag[2]),
    .lk10_rsp_valid(rsp_valid[2]), .lk10_rsp_member(rsp_member[2]), .lk10_rsp_tag(rsp_tag[2]), .lk10_rsp_status(rsp_status[2]),
    .lk11_req_valid(req_valid[3]), .lk11_req_key(req_key[3]), .lk11_req_group(req_group[3]), .lk11_req_tag(req_tag[3]),
    .lk11_rsp_valid(rsp_valid[3]), .lk11_rsp_member(rsp_member[3]), .lk11_rsp_tag(rsp_tag[3]), .lk11_rsp_status(rsp_status[3]),
    .lk20_req_valid(req_valid[4]), .lk20_req_key(req_key[4]), .lk20_req_group(req_group[4]), .lk20_req_tag(req_tag[4]),
    .lk20_rsp_valid(rsp_valid[4]), .lk20_rsp_member(rsp_member[4]), .lk20_rsp_tag(rsp_tag[4]), .lk20_rsp_status(rsp_status[4]),
    .lk21_req_valid(req_valid[5]), .lk21_req_key(req_key[5]), .lk21_req_group(req_group[5]), .lk21_req_tag(req_tag[5]),
    .lk21_rsp_valid(rsp_valid[5]), .lk21_rsp_member(rsp_member[5]), .lk21_rsp_tag(rsp_tag[5]), .lk21_rsp_status(rsp_status[5]),
    .lk30_req_valid(req_valid[6]), .lk30_req_key(req_key[6]), .lk30_req_group(req_group[6]), .lk30_req_tag(req_tag[6]),
    .lk30_rsp_valid(rsp_valid[6]), .lk30_rsp_member(rsp_member[6]), .lk30_rsp_tag(rsp_tag[6]), .lk30_rsp_status(rsp_status[6]),
    .lk31_req_valid(req_valid[7]), .lk31_req_key(req_key[7]), .lk31_req_group(req_group[7]), .lk31_req_tag(req_tag[7]),
    .lk31_rsp_valid(rsp_valid[7]), .lk31_rsp_member(rsp_member[7]), .lk31_rsp_tag(rsp_tag[7]), .lk31_rsp_status(rsp_status[7]),
    .ld_valid(ld_valid), .ld_member(ld_member), .ld_load(ld_load),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel_pin), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // clocks
  initial begin
    forever begin
      #0.335 clk = 1'b1;
      #0.336 clk = 1'b0;
    end
  end

  // pclk at an unrelated phase
  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #5.0 pclk = 1'b0;
      #5.0;
    end
  end

  // check the control outputs every cycle
  always @(negedge clk) begin
    if (checking) begin
      string unknown;
      unknown = "";
      for (int lane = 0; lane < LANES; lane++) begin
        if ($isunknown(rsp_valid[lane])) begin
          unknown = {unknown, $sformatf(" lk%0d%0d_rsp_valid", lane / 2, lane % 2)};
        end else if (rsp_valid[lane]) begin
          results++;
          if ($isunknown({rsp_member[lane], rsp_tag[lane], rsp_status[lane]})) begin
            unknown = {unknown, $sformatf(" lk%0d%0d_rsp_member/tag/status=%h/%h/%h", lane / 2, lane % 2,
                                          rsp_member[lane], rsp_tag[lane], rsp_status[lane])};
          end
        end
      end
      if ($isunknown(apb_pready)) begin
        unknown = {unknown, " apb_pready"};
      end
      if ($isunknown(apb_pslverr)) begin
        unknown = {unknown, " apb_pslverr"};
      end
      if (apb_pready === 1'b1 && apb_psel && apb_penable && !apb_pwrite && $isunknown(apb_prdata)) begin
        unknown = {unknown, $sformatf(" apb_prdata=%h", apb_prdata)};
      end
      checked_cycles++;
      if (unknown != "") begin
        $error("xcheck: cycle %0d after ready, unknown:%s", checked_cycles, unknown);
        $finish;
      end
    end
  end

  // stop a run that hangs
  initial begin
    #30us;
    $error("xcheck: watchdog, %0d cycles checked", checked_cycles);
    $finish;
  end

  // APB transfer, driven and sampled on the falling edge of pclk
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1'b1, address, wdata, rdata, error);
    if (error !== 1'b0) begin
      $error("xcheck: write of %h to %h ended with pslverr %b", wdata, address, error);
    end
  endtask

  task automatic core_operation(input logic [3:0] code, input logic [11:0] address, input logic [31:0] data0,
                                input logic [31:0] data1);
    apb_write(OFFSET_OP_ADDR, {20'd0, address});
    apb_write(OFFSET_OP_DATA0, data0);
    apb_write(OFFSET_OP_DATA1, data1);
    apb_write(OFFSET_OP_CMD, {28'd0, code});
  endtask

  // poll CORE_STATE until the core is ready
  task automatic wait_core_ready();
    logic [31:0] state;
    logic error;
    for (int poll = 1; poll <= READY_POLLS; poll++) begin
      apb_transfer(1'b0, OFFSET_CORE_STATE, '0, state, error);
      if (state[1] === 1'b1) begin
        $display("xcheck: core ready after %0d polls at %0t", poll, $realtime);
        return;
      end
    end
    $error("xcheck: CORE_STATE never showed the core ready");
    $finish;
  endtask

  // send lookups on every lane, each valid with odds of one half
  task automatic lookup_traffic();
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        req_valid[lane] = 1'($urandom);
        req_group[lane] = GROUP;
        for (int word = 0; word < KEY_W / 32; word++) begin
          req_key[lane][32 * word +: 32] = $urandom;
        end
        if (req_valid[lane]) begin
          req_tag[lane] = req_tag[lane] + 1'b1;
          requests++;
        end
      end
    end
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      req_valid[lane] = 1'b0;
    end
  endtask

  // read the lane counters, so that read data is checked too
  task automatic counter_reads();
    logic [31:0] count;
    logic error;
    for (int lane = 0; lane < LANES; lane++) begin
      apb_transfer(1'b0, OFFSET_LANE_LOOKUPS + 12'(4 * lane), '0, count, error);
    end
  endtask

  initial begin
    void'($value$plusargs("xinput=%s", xinput));
    if (xinput != "" && xinput != "apb_psel" && xinput != "lk00_req_valid") begin
      $fatal(1, "xcheck: +xinput=%s is not one of apb_psel, lk00_req_valid", xinput);
    end

    // release the APB reset, then the core reset
    $display("xcheck: both resets asserted");
    #47.3 presetn = 1'b1;
    #13.1 rst_n = 1'b1;
    $display("xcheck: resets released at %0t", $realtime);
    wait_core_ready();
    checking = 1'b1;

    // configure one group of four live members
    core_operation(CMD_DESC_WR, {4'd0, GROUP}, 32'(GROUP_BUCKETS) << DESC_COUNT_LSB, '0);
    core_operation(CMD_LIVE_WR, '0, '1, '0);
    core_operation(CMD_FILL, '0, GROUP_BUCKETS, 32'(GROUP_MEMBERS) << 8);
    $display("xcheck: group %0d configured, %0d cycles checked", GROUP, checked_cycles);

    if (xinput != "") begin
      inject = 1'b1;
      $display("xcheck: %s driven to x", xinput);
    end

    // run lookups and register reads together
    fork
      lookup_traffic();
      counter_reads();
    join
    $display("xcheck: %0d lookups sent", requests);

    // drain the lanes
    repeat (LATENCY + 2) @(negedge clk);

    if (results != requests) begin
      $error("xcheck: %0d results for %0d requests", results, requests);
    end else begin
      $display("xcheck: PASS, no control output unknown in %0d cycles after ready, %0d results",
               checked_cycles, results);
    end
    $finish;
  end

endmodule
