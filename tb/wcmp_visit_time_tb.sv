// Group visit time bench
module wcmp_visit_time_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import wcmp_tb_pkg::*;

  localparam longint CLK_PERIOD_FS = 64'd671_000;
  localparam longint PCLK_PERIOD_FS = 64'd10_000_000;
  localparam longint PCLK_PHASE_FS = 64'd3_333_700;
  localparam int SOURCE = 1;
  localparam int TARGET = 2;

  // Layouts of the group's range
  localparam int LAYOUT_FIRST = 0;
  localparam int LAYOUT_LAST = 1;
  localparam int LAYOUT_ACTIVE = 2;

  logic clk;
  logic pclk;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic req_valid = 1'b0;
  logic [319:0] req_key = '0;
  logic [11:0] req_tag = '0;
  logic ld_valid = 1'b0;
  logic [7:0] ld_member = '0;
  logic [15:0] ld_load = '0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [125:0] scan_out;

  longint cycle = 0;
  int errors = 0;

  wcmp_tb_clock u_clk (.period_fs(CLK_PERIOD_FS), .first_fs(CLK_PERIOD_FS), .clock(clk));
  wcmp_tb_clock u_pclk (.period_fs(PCLK_PERIOD_FS), .first_fs(PCLK_PHASE_FS), .clock(pclk));

  wcmp_engine dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .lk00_req_valid(req_valid), .lk00_req_key(req_key), .lk00_req_group(8'd0), .lk00_req_tag(req_tag),
    .lk00_rsp_valid(), .lk00_rsp_member(), .lk00_rsp_tag(), .lk00_rsp_status(),
    .lk01_req_valid(1'b0), .lk01_req_key('0), .lk01_req_group('0), .lk01_req_tag('0),
    .lk01_rsp_valid(), .lk01_rsp_member(), .lk01_rsp_tag(), .lk01_rsp_status(),
    .lk10_req_valid(1'b0), .lk10_req_key('0), .lk10_req_group('0), .lk10_req_tag('0),
    .lk10_rsp_valid(), .lk10_rsp_member(), .lk10_rsp_tag(), .lk10_rsp_status(),
    .lk11_req_valid(1'b0), .lk11_req_key('0), .lk11_req_group('0), .lk11_req_tag('0),
    .lk11_rsp_valid(), .lk11_rsp_member(), .lk11_rsp_tag(), .lk11_rsp_status(),
    .lk20_req_valid(1'b0), .lk20_req_key('0), .lk20_req_group('0), .lk20_req_tag('0),
    .lk20_rsp_valid(), .lk20_rsp_member(), .lk20_rsp_tag(), .lk20_rsp_status(),
    .lk21_req_valid(1'b0), .lk21_req_key('0), .lk21_req_group('0), .lk21_req_tag('0),
    .lk21_rsp_valid(), .lk21_rsp_member(), .lk21_rsp_tag(), .lk21_rsp_status(),
    .lk30_req_valid(1'b0), .lk30_req_key('0), .lk30_req_group('0), .lk30_req_tag('0),
    .lk30_rsp_valid(), .lk30_rsp_member(), .lk30_rsp_tag(), .lk30_rsp_status(),
    .lk31_req_valid(1'b0), .lk31_req_key('0), .lk31_req_group('0), .lk31_req_tag('0),
    .lk31_rsp_valid(), .lk31_rsp_member(), .lk31_rsp_tag(), .lk31_rsp_status(),
    .ld_valid(ld_valid), .ld_member(ld_member), .ld_load(ld_load),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %0s", cycle, message);
  endfunction

  always @(posedge clk)
    cycle = cycle + 1;

  // Keys

  logic [319:0] low_inverse [32];

  // Solve the hash over the low key word, which is linear with a zero start
  function automatic void build_inverse();
    logic [31:0] value [32];
    logic [319:0] source [32];
    int rank = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      value[bit_index] = crc_bits(320'(1) << bit_index);
      source[bit_index] = 320'(1) << bit_index;
    end
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      int pivot = -1;
      for (int row = rank; row < 32; row++)
        if (pivot < 0 && value[row][bit_index])
          pivot = row;
      if (pivot < 0)
        $fatal(1, "hash columns are dependent");
      begin
        logic [31:0] swap_value = value[pivot];
        logic [319:0] swap_source = source[pivot];
        value[pivot] = value[rank];
        source[pivot] = source[rank];
        value[rank] = swap_value;
        source[rank] = swap_source;
      end
      for (int row = 0; row < 32; row++)
        if (row != rank && value[row][bit_index]) begin
          value[row] ^= value[rank];
          source[row] ^= source[rank];
        end
      rank++;
    end
    for (int row = 0; row < 32; row++)
      for (int bit_index = 0; bit_index < 32; bit_index++)
        if (value[row] == 32'(1) << bit_index)
          low_inverse[bit_index] = source[row];
  endfunction

  function automatic logic [319:0] key_for_offset(int offset, int count);
    logic [31:0] hash = {16'h0, hash_for_offset(offset, count)};
    logic [319:0] key = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      if (hash[bit_index])
        key ^= low_inverse[bit_index];
    return key;
  endfunction

  // Lookups and load samples

  int walk_first = 0;
  int walk_last = -1;
  int walk_count = 1;

  // Walk one lookup a cycle over the wanted offsets, at falling edges
  always @(negedge clk) begin
    req_valid = 1'b0;
    if (walk_first <= walk_last) begin
      req_valid = 1'b1;
      req_key = key_for_offset(walk_first, walk_count);
      req_tag = req_tag + 12'd1;
      walk_first++;
    end
  end

  // Load the source heavily and the target lightly, in alternate cycles
  always @(negedge clk) begin
    ld_valid = rst_n;
    ld_member = cycle % 2 == 0 ? 8'(SOURCE) : 8'(TARGET);
    ld_load = cycle % 2 == 0 ? 16'd4000 : 16'd100;
  end

  // APB master

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit slave_error);
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1)
      @(negedge pclk);
    rdata = apb_prdata;
    slave_error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit slave_error;
    apb_access(1'b1, address, data, unused, slave_error);
    if (slave_error)
      fail($sformatf("write of %h to %h ended with apb_pslverr", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    apb_access(1'b0, address, 32'h0, data, slave_error);
    if (slave_error)
      fail($sformatf("read of %h ended with apb_pslverr", address));
  endtask

  task automatic core_op(input int code, input int address, input logic [31:0] data0, input logic [31:0] data1 = 0);
    reg_write(REG_OP_ADDR, 32'(address));
    reg_write(REG_OP_DATA0, data0);
    reg_write(REG_OP_DATA1, data1);
    reg_write(REG_OP_CMD, 32'(code));
  endtask

  task automatic fill(input int first, input int length, input int member, input int members = 1);
    core_op(OP_FILL, first, 32'(length), 32'(member | members << 8));
  endtask

  // Reset the core and wait until it is ready
  task automatic core_reset();
    logic [31:0] state;
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    rst_n = 1'b1;
    do
      reg_read(REG_CORE_STATE, state);
    while (state[1] !== 1'b1);
  endtask

  // Visit probes

  longint visit_cycle;
  longint activity_cycle;
  longint lock_cycle;
  longint done_cycle;
  int done_result;
  int lock_bucket;

  // Time the visit of group 0 from the visit pulse that sets the candidate valid bit
  always @(posedge clk) begin
    if (dut.u_rebalancer.visit && dut.u_rebalancer.u_group_visit.group == 8'd0 && visit_cycle < 0)
      visit_cycle = cycle;
    if (dut.rb_act_req && visit_cycle >= 0 && activity_cycle < 0)
      activity_cycle = cycle;
    if (dut.u_hub.move_start && dut.move_from_rebalancer && visit_cycle >= 0 && lock_cycle < 0) begin
      lock_cycle = cycle;
      lock_bucket = int'(dut.move_bucket);
    end
    if (dut.u_hub.cand_done && visit_cycle >= 0 && done_cycle < 0) begin
      done_cycle = cycle;
      done_result = int'(dut.u_hub.cand_result);
    end
  end

  // Set up one group, fold once and wait for the visit of the group to end
  task automatic visit_case(input int count, input int layout, input int epoch, output longint visit_time,
                            output int result);
    int candidate;
    core_reset();
    core_op(OP_LIVE_WR, 0, 32'(1 << SOURCE | 1 << TARGET));
    core_op(OP_WEIGHT_WR, SOURCE, 32'd1);
    core_op(OP_WEIGHT_WR, TARGET, 32'd1);
    core_op(OP_DESC_WR, 0, 32'(count << 12));

    // lay out the range
    case (layout)
      LAYOUT_FIRST: begin
        fill(0, count, SOURCE, 2);
        candidate = 0;
      end
      LAYOUT_LAST: begin
        fill(0, count - 2, TARGET);
        fill(count - 2, 2, SOURCE);
        candidate = count - 2;
      end
      default: begin
        fill(0, 1, TARGET);
        fill(1, count - 1, SOURCE);
        candidate = count - 1;
        walk_count = count;
        walk_last = count - 2;
        walk_first = 1;
        wait (walk_first > walk_last);
        repeat (20) @(posedge clk);
      end
    endcase

    // fold once, then stop the interval so that one round runs
    visit_cycle = -1;
    activity_cycle = -1;
    lock_cycle = -1;
    done_cycle = -1;
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_AVG_INTERVAL, 32'd400);
    wait (dut.u_rebalancer.u_member_state.walk_busy);
    reg_write(REG_AVG_INTERVAL, 32'd0);

    // start the epoch timer just after the visit has started
    wait (visit_cycle >= 0);
    if (epoch != 0)
      reg_write(REG_EPOCH, 32'(epoch));
    wait (done_cycle >= 0);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_EPOCH, 32'h0);

    result = done_result;
    visit_time = lock_cycle >= 0 ? lock_cycle - visit_cycle : done_cycle - visit_cycle;
    if (epoch == 0 && (result != MOVE_COMMITTED || lock_bucket != candidate))
      fail($sformatf("range %0d layout %0d: result %0d on bucket %0d, expected a commit on %0d", count, layout,
                     result, lock_bucket, candidate));
  endtask

  string layout_name [3] = '{"first", "last", "active"};
  string result_name [3] = '{"committed", "vetoed", "stale"};
  int epoch_percent [3] = '{45, 75, 105};

  initial begin
    longint visit_time;
    longint reference_time;
    int result;
    build_inverse();
    #47.3;
    presetn = 1'b1;

    // measure each layout over ranges of 64 to 4096 buckets
    $display("visit: range, layout, cycles from the visit pulse to LOCK and to the first activity read, per bucket");
    foreach (layout_name[layout])
      for (int count = 64; count <= 4096; count *= 4) begin
        visit_case(count, layout, 0, visit_time, result);
        $display("visit: %5d %6s %8d %8d %8.2f", count, layout_name[layout], visit_time,
                 activity_cycle - visit_cycle, real'(visit_time) / real'(count));
        if (layout == LAYOUT_LAST && count == 1024)
          reference_time = visit_time;
      end

    // run the 1,024-bucket visit again with the epoch timer started just after it began
    foreach (epoch_percent[index]) begin
      automatic int percent = epoch_percent[index];
      automatic int epoch = int'(reference_time * percent / 100);
      visit_case(1024, LAYOUT_LAST, epoch, visit_time, result);
      $display("epoch: EPOCH %0d (%0d%% of the visit), %0s after %0d cycles", epoch, percent,
               result_name[result], visit_time);
    end

    if (errors != 0)
      $fatal(1, "BENCH FAIL, %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule
