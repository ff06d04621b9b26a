// Hub reset placement monitor
module wcmp_reset_lock_monitor;
  timeunit 1ns;
  timeprecision 1fs;

  import wcmp_pkg::CTL_LOCK;

  localparam int LOCK_WINDOW = 16;

  longint clk_edge = 0;
  longint lock_edge = -1;
  longint reset_first = -1;
  int reset_edges = 0;
  realtime pin_fall = 0.0;
  realtime pin_width = 0.0;
  realtime clk_period = 0.0;
  realtime clk_last = 0.0;
  string test_name = "";
  int trials = 0;
  int wrong_length = 0;
  bit start_seen [0:LOCK_WINDOW];

  initial
    void'($value$plusargs("test=%s", test_name));

  // count clk edges
  always @(posedge wcmp_engine_tb.clk) begin
    clk_edge++;
    if (clk_edge > 1)
      clk_period = $realtime - clk_last;
    clk_last = $realtime;
  end

  // time each core reset pulse at the pin
  always @(negedge wcmp_engine_tb.rst_n)
    pin_fall = $realtime;

  always @(posedge wcmp_engine_tb.rst_n)
    pin_width = $realtime - pin_fall;

  // Sample the slice bus and the hub reset at the falling edge, for the rising edge that follows
  always @(negedge wcmp_engine_tb.clk) begin
    if (wcmp_engine_tb.dut.u_hub.ctl_valid[0] === 1'b1 && wcmp_engine_tb.dut.u_hub.ctl_op[0] === CTL_LOCK)
      lock_edge = clk_edge + 1;
    if (wcmp_engine_tb.dut.u_hub.rst_n === 1'b0) begin
      if (reset_edges == 0)
        reset_first = clk_edge + 1;
      reset_edges++;
    end else if (reset_edges != 0) begin
      report_reset();
      reset_edges = 0;
    end
  end

  // A hub reset from a pin pulse shorter than one clk period that starts soon after LOCK is
  // a trial; the long resets of the other runs are reported only
  function automatic void report_reset();
    longint distance = reset_first - lock_edge;
    bit near_lock = lock_edge >= 0 && distance >= 0 && distance <= LOCK_WINDOW;
    bit short_pulse = pin_width > 0.0 && pin_width < clk_period;
    if (!near_lock) begin
      $display("[reset_lock monitor] hub reset on %0d edges from edge %0d, no LOCK in the %0d edges before it",
               reset_edges, reset_first, LOCK_WINDOW);
      return;
    end
    $display("[reset_lock monitor] hub reset on %0d edges from LOCK+%0d (LOCK on edge %0d, pin pulse %0.3f ns)",
             reset_edges, distance, lock_edge, pin_width);
    if (!short_pulse)
      return;
    trials++;
    if (reset_edges != 3)
      wrong_length++;
    start_seen[distance] = 1'b1;
  endfunction

  // judge the runs that aim the hub reset after LOCK
  final begin
    string starts;
    string missing;
    for (int distance = 0; distance <= LOCK_WINDOW; distance++)
      if (start_seen[distance])
        starts = {starts, $sformatf(" LOCK+%0d", distance)};
    for (int distance = 1; distance <= 5; distance++)
      if (!start_seen[distance])
        missing = {missing, $sformatf(" LOCK+%0d", distance)};
    $display("[reset_lock monitor] %0d trials, hub reset starts at%0s, %0d not three edges long", trials,
             starts == "" ? " none" : starts, wrong_length);
    if (test_name == "reset_lock" || test_name == "core_reset") begin
      if (missing != "")
        $error("no hub reset started at%0s", missing);
      if (wrong_length != 0)
        $error("%0d hub resets after LOCK did not last three edges", wrong_length);
    end
  end

endmodule
