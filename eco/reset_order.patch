diff -ru a/rtl/wcmp_apb.sv b/rtl/wcmp_apb.sv
--- a/rtl/wcmp_apb.sv
+++ b/rtl/wcmp_apb.sv
@@ -77,11 +77,11 @@
     .q   (core_reset_pclk)
   );
 
-  // wait for the core to show its reset
+  // Hold the core down from a core reset until the core shows a low ready out of reset. The
+  // core side takes no request until it has seen this hold, so the hold keeps no APB reset:
+  // a core reset that falls in an APB reset must still reach the core side.
   always_ff @(posedge pclk) begin
-    if (!prst_n) begin
-      core_hold <= 1'b0;
-    end else if (core_reset_pclk) begin
+    if (core_reset_pclk || core_in_reset_pclk) begin
       core_hold <= 1'b1;
     end else if (!core_ready_pclk) begin
       core_hold <= 1'b0;
diff -ru a/rtl/wcmp_crossing.sv b/rtl/wcmp_crossing.sv
--- a/rtl/wcmp_crossing.sv
+++ b/rtl/wcmp_crossing.sv
@@ -42,6 +42,7 @@
   logic                   acknowledge_pclk;
   logic [31:0]            response_data;
   logic                   request_core;
+  logic                   hold_seen;
   logic                   armed;
   logic                   abandoned;
   logic                   capture;
@@ -105,13 +106,21 @@
     .q   (request_core)
   );
 
-  // After a core reset, ignore a request until it has been seen low, so that no transfer
-  // that began before the reset is carried out after it.
+  // After a core reset, take no request until the APB side has shown that it has seen the
+  // reset and the request has then been seen low. The APB side raises a request for up to two
+  // pclk edges after the fall before it sees the reset, and a short reset can end before that
+  // request arrives, so a low request alone does not show that the request is new.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      hold_seen <= 1'b0;
       armed <= 1'b0;
-    end else if (!request_core) begin
-      armed <= 1'b1;
+    end else begin
+      if (hold_core) begin
+        hold_seen <= 1'b1;
+      end
+      if (hold_seen && !request_core) begin
+        armed <= 1'b1;
+      end
     end
   end
 
@@ -202,13 +211,13 @@
     .q   (hold_core)
   );
 
-  // The core reports ready only while the APB side is not waiting to see it drop, so a
-  // short core reset always shows up as a low ready in the pclk domain.
+  // The core reports ready only once it takes requests and while the APB side is not waiting
+  // to see it drop, so a short core reset always shows up as a low ready in the pclk domain.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       core_ready <= 1'b0;
     end else begin
-      core_ready <= rebalancer_ready && !hold_core;
+      core_ready <= rebalancer_ready && armed && !hold_core;
     end
   end
 
diff -ru a/rtl/wcmp_hub.sv b/rtl/wcmp_hub.sv
--- a/rtl/wcmp_hub.sv
+++ b/rtl/wcmp_hub.sv
@@ -300,6 +300,8 @@
   // reset register starts from any state at power-up and shift scrambles the bus registers.
 `ifndef SYNTHESIS
   bit reset_seen = 1'b0;
+  bit [6:1] lock_age = '0;
+  bit [6:1] decide_age = '0;
 
   always_ff @(posedge clk) begin
     if (scan_en) begin
@@ -309,16 +311,28 @@
     end
   end
 
+  // Age each LOCK and DECIDE forward. A hub reset clears the ages, so it ends the check of
+  // the move that it cuts.
+  always_ff @(posedge clk) begin
+    if (!reset_seen || rst_n !== 1'b1) begin
+      lock_age <= '0;
+      decide_age <= '0;
+    end else begin
+      lock_age <= {lock_age[5:1], ctl_valid[0] && ctl_op[0] == CTL_LOCK};
+      decide_age <= {decide_age[5:1], ctl_valid[0] && ctl_op[0] == CTL_DECIDE};
+    end
+  end
+
   for (genvar k = 1; k <= 6; k++) begin : g_move_table
     if (k <= 4) begin : g_lock
       lock_held: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
-        $past(ctl_valid[0] && ctl_op[0] == CTL_LOCK, k) |-> !ctl_valid[0]);
+        lock_age[k] |-> !ctl_valid[0]);
     end else if (k == 5) begin : g_decide
       decide_on_time: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
-        $past(ctl_valid[0] && ctl_op[0] == CTL_LOCK, k) |-> ctl_valid[0] && ctl_op[0] == CTL_DECIDE);
+        lock_age[k] |-> ctl_valid[0] && ctl_op[0] == CTL_DECIDE);
     end
     decide_held: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
-      $past(ctl_valid[0] && ctl_op[0] == CTL_DECIDE, k) |-> !ctl_valid[0]);
+      decide_age[k] |-> !ctl_valid[0]);
   end
 
   // check that the four slices report together
diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -159,12 +159,38 @@
                        registers can write the SRAMs between shift and reset, so the
                        buckets and descriptors that the lookups read are written
                        again first, and the run shows only that the engine recovers.
+                       The run ends with the trials of ``test=reset_command`` and
+                       then those of ``test=reset_lock``, each from its own tables.
 ``test=apb_reset``     DR-8, APB side: ``presetn`` under traffic (every lookup is
                        still answered), accesses rejected at once while it is low and
                        in the first cycle of its release with no effect, a reset
                        after a move's LOCK (the move commits, and only once), and a
                        reset during a fill, which still completes. The run then goes
                        on with the checks of ``test=access`` from the state it leaves.
+``test=reset_command`` Core reset pulses of 0.35, 1.3 and 2.9 ns around the setup
+                       phase of an OP_CMD write, for TABLE_WR and for MOVE. Software
+                       first writes OP_ADDR 165 and OP_DATA0 87. Group 0 covers
+                       buckets 0 to 15 with members 20 to 23, so an operation that
+                       ran with the reset operands would put member 0 in bucket 0.
+                       Each pulse falls 8.1 or 2.4 ns before the ``pclk`` edge that
+                       samples the setup phase, or 15.7 ns before it in the cycle
+                       before. The write must end with ``apb_pslverr`` after at most
+                       two wait states. After bring-up steps 2, 3 and 5 to 9, bucket
+                       0 must return member 20 in every lane and bucket 165 one
+                       member in every lane. MOVE_STATUS and MOVE_COUNT must read
+                       their reset values, or the written move with its result.
+``test=reset_lock``    A software MOVE of bucket 165 cut by a 0.468 ns core reset
+                       pulse over one ``clk`` edge, so the hub is held in reset for
+                       three edges, from the fifth edge after the one the pulse
+                       spans. A probe on bucket 164 first times an undisturbed move,
+                       and the slices take LOCK two edges before the sample of the
+                       probe's first new result. Bucket 164 then gets its member
+                       back, and each pulse is placed in absolute time to start the
+                       hub reset one to seven edges after LOCK (six and seven fall
+                       between DECIDE and the table write). The hub's move-table
+                       assertions stay on. The access ends with ``apb_pslverr``,
+                       MOVE_STATUS and MOVE_COUNT keep their reset values through
+                       the recovery, and all eight copies must agree on the bucket.
 ``test=protocol``      The runs from the move protocol models, described below.
 ``test=rank``          Samples to every member that the second part leaves alone,
                        one fold, and every member's state read through MEMBER_RD.
@@ -496,6 +522,14 @@
 The ``core_reset`` and ``apb_reset`` runs place their mid-move resets with the
 same probe, taking the first new probe result as three cycles after LOCK.
 
+The ``reset_lock`` run states only where it aims each hub reset. To see where
+it fell, ``make reset-lock`` builds ``tb/wcmp_reset_lock_monitor.sv`` with the
+testbench as a second top-level module. It reads the hub's slice bus and reset, prints a line for
+every hub reset, and at the end of the ``reset_lock`` or ``core_reset`` run
+fails if no short pulse started a hub reset at each of LOCK+1 to LOCK+5, or if
+such a hub reset did not last three edges. The sign-off runs never build it,
+so the testbench does not depend on it.
+
 The stale, back-to-back and protocol runs time their events from the engine's
 own pace (a visit starts a few thousand cycles after its fold, and folds
 repeat every interval). If that pace changes a great deal, those runs report
diff -ru a/tb/wcmp_engine_tb.sv b/tb/wcmp_engine_tb.sv
--- a/tb/wcmp_engine_tb.sv
+++ b/tb/wcmp_engine_tb.sv
@@ -2339,6 +2339,7 @@
     counter_bounds(0);
 
     scan_window();
+    stop_traffic();
   endtask
 
   // Shift leaves the SRAMs as they were: writes issued while scan_en is high are dropped, and
@@ -2600,6 +2601,257 @@
     check_range(GROUP_B);
   endtask
 
+  // Runs around a short core reset
+
+  // Group A over buckets 0 to 15 with members 20 to 23, group B over buckets 160 to 175 with
+  // members 40 to 43. Reset operands name bucket 0 and member 0, written ones bucket 165 and
+  // member 87.
+  localparam int ZERO_BUCKET = 0;
+  localparam int ZERO_BUCKET_MEMBER = 20;
+  localparam int OPERAND_BUCKET = 165;
+  localparam int OPERAND_MEMBER = 87;
+  localparam int PROBE_GROUP = 22;
+
+  // Member 6 stays down for the probe of the reset_lock run
+  task automatic live_words();
+    live_word(0, ~(32'(1) << 6));
+    live_word(1, '1);
+    live_word(2, 32'(1) << (FALLBACK_MEMBER - 64) | 32'(1) << (OPERAND_MEMBER - 64));
+  endtask
+
+  // Bring-up steps 3 and 5 to 9, which software repeats after a core reset alone
+  task automatic bring_up_again();
+    descriptor(GROUP_A, 0, 16, FALLBACK_MEMBER);
+    descriptor(GROUP_B, 160, 16, FALLBACK_MEMBER);
+    descriptor(GROUP_ALL, 0, 4096, FALLBACK_MEMBER);
+    live_words();
+    for (int member = 20; member < 24; member++)
+      core(OP_WEIGHT_WR, member, 32'd1);
+    for (int member = 40; member < 44; member++)
+      core(OP_WEIGHT_WR, member, 32'd1);
+    core(OP_WEIGHT_WR, OPERAND_MEMBER, 32'd1);
+    reg_write(REG_AVG_INTERVAL, 32'h0);
+    reg_write(REG_TOLERANCE, 32'd7);
+    reg_write(REG_EPOCH, 32'h0);
+    reg_write(REG_CTRL, 32'h1);
+  endtask
+
+  task automatic short_reset_tables();
+    fill(0, 4096, 0, 64);
+    fill(0, 16, ZERO_BUCKET_MEMBER, 4);
+    fill(160, 16, 40, 4);
+    bring_up_again();
+  endtask
+
+  function automatic string code_name(input int code);
+    return code == OP_MOVE ? "MOVE" : "TABLE_WR";
+  endfunction
+
+  // An OP_CMD write cut by a core reset pulse that falls fall_ns after a pclk edge. The setup
+  // phase is sampled at the next edge, or at the one after it with early set.
+  task automatic command_trial(input int code, input bit early, input real fall_ns, input real width_ns);
+    int old_member = int'(m_table[OPERAND_BUCKET]);
+    int operand_id;
+    int zero_id;
+    logic [31:0] unused;
+    logic [31:0] status;
+    logic [31:0] moves;
+    bit slave_error;
+    int waits;
+    bit written_new;
+    string registers;
+    string trial = $sformatf("%0s sampled at edge %0d after a %0.2f ns pulse falling %0.1f ns before it",
+                             code_name(code), early ? 2 : 1, width_ns, (early ? 20.0 : 10.0) - fall_ns);
+
+    // write the operands
+    set_operands(OPERAND_BUCKET, 32'(OPERAND_MEMBER), 32'h0, 3'b011);
+
+    // Watch the operand bucket and bucket 0 from the setup phase on. Slots 1 and 2 leave slot 0
+    // to the operations of the recovery.
+    operand_id = change_open(1, CHANGE_MOVE, OPERAND_BUCKET, 34'(OPERAND_MEMBER), 0, 0, 0);
+    zero_id = change_open(2, CHANGE_MOVE, ZERO_BUCKET, 34'd0, 0, 0, 0);
+
+    // place the pulse from a pclk edge and send the OP_CMD write
+    apb_align_passive();
+    fork
+      begin
+        #(fall_ns);
+        core_reset_assert();
+        #(width_ns);
+        rst_n = 1'b1;
+      end
+    join_none
+    if (early)
+      @(posedge pclk);
+    apb_transfer(1'b1, REG_OP_CMD, 32'(code), unused, slave_error);
+    waits = apb_waits;
+    wait (rst_n === 1'b1);
+    if (!slave_error)
+      fail($sformatf("%0s: the OP_CMD write ended without apb_pslverr", trial));
+    if (slave_error && waits > 2)
+      fail($sformatf("%0s: the OP_CMD write waited %0d cycles before apb_pslverr", trial, waits));
+
+    // recover as software does
+    wait_core_ready();
+    bring_up_again();
+    reg_read(REG_MOVE_STATUS, status);
+    reg_read(REG_MOVE_COUNT, moves);
+
+    // look both buckets up twice in every lane
+    for (int lane = 0; lane < LANES; lane++)
+      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
+        request_t request = '0;
+        request.key = key_for_bucket(ZERO_BUCKET, GROUP_A);
+        request.group = 8'(GROUP_A);
+        lane_script[lane].push_back(request);
+        request.key = key_for_bucket(OPERAND_BUCKET, GROUP_B);
+        request.group = 8'(GROUP_B);
+        lane_script[lane].push_back(request);
+      end
+    drain();
+
+    // check bucket 0 in every copy
+    if (mv_new[zero_id] != 0)
+      fail($sformatf("%0s: bucket 0 returned member 0 in %0d of %0d lookups, expected member %0d",
+                     trial, mv_new[zero_id], mv_new[zero_id] + mv_old[zero_id], ZERO_BUCKET_MEMBER));
+
+    // check that every copy of the operand bucket agrees
+    written_new = mv_new[operand_id] != 0;
+    if (mv_new[operand_id] != 0 && mv_old[operand_id] != 0)
+      fail($sformatf("%0s: lanes disagree on bucket %0d, %0d lookups new and %0d old", trial, OPERAND_BUCKET,
+                     mv_new[operand_id], mv_old[operand_id]));
+
+    // check the move registers
+    if (status == 32'h0 && moves == 32'h0) begin
+      registers = "move registers at reset values";
+    end else if (code == OP_MOVE && status[3] == 1'b0 && int'(status[19:8]) == OPERAND_BUCKET &&
+                 int'(status[27:20]) == OPERAND_MEMBER &&
+                 ((status[2:0] == 3'b001 && moves == 32'h1 && written_new) ||
+                  (status[2:0] == 3'b010 && moves == 32'h10000 && !written_new))) begin
+      registers = "move registers show the written move";
+    end else begin
+      registers = "move registers wrong";
+      if (status[19:8] == 12'(ZERO_BUCKET))
+        fail($sformatf("%0s: MOVE_STATUS %h MOVE_COUNT %h show an operation on bucket 0", trial, status, moves));
+      else
+        fail($sformatf("%0s: MOVE_STATUS %h MOVE_COUNT %h, expected reset values or the move of %0d to %0d", trial,
+                       status, moves, OPERAND_BUCKET, OPERAND_MEMBER));
+    end
+    note($sformatf("%0s: bucket %0d %0s, bucket 0 %0s, %0s", trial, OPERAND_BUCKET,
+                   written_new ? "took the written member" : "kept its member",
+                   mv_new[zero_id] != 0 ? "changed" : "kept its member", registers));
+
+    // settle the model and restore both buckets
+    if (written_new)
+      change_apply(1);
+    else
+      change_drop(1);
+    change_drop(2);
+    if (written_new)
+      core(OP_TABLE_WR, OPERAND_BUCKET, 32'(old_member));
+    if (mv_new[zero_id] != 0)
+      core(OP_TABLE_WR, ZERO_BUCKET, 32'(ZERO_BUCKET_MEMBER));
+    core(OP_EPOCH_CLR, 0);
+  endtask
+
+  task automatic run_reset_command();
+    real widths [3] = '{0.35, 1.3, 2.9};
+    short_reset_tables();
+
+    // check both buckets before the trials
+    lookup_everywhere(ZERO_BUCKET);
+    lookup_everywhere(OPERAND_BUCKET);
+
+    // cut each operation in both cycles with three pulse widths
+    for (int code_index = 0; code_index < 2; code_index++) begin
+      int code = code_index == 0 ? OP_TABLE_WR : OP_MOVE;
+      note($sformatf("core reset pulses around the setup phase of %0s", code_name(code)));
+      foreach (widths[index]) begin
+        command_trial(code, 1'b0, 1.9, widths[index]);
+        command_trial(code, 1'b0, 7.6, widths[index]);
+        command_trial(code, 1'b1, 4.3, widths[index]);
+      end
+    end
+  endtask
+
+  function automatic int other_member(input int bucket);
+    return int'(m_table[bucket]) == OPERAND_MEMBER ? 41 : OPERAND_MEMBER;
+  endfunction
+
+  // A MOVE cut by a 0.468 ns pulse over one clk edge. The reset tree holds the hub in reset
+  // on the fifth to seventh edges after that one, so the pulse is placed for the hub reset to
+  // start distance edges after the slices take LOCK.
+  task automatic lock_trial(input int bucket, input int lock_offset, input int distance);
+    int member = other_member(bucket);
+    longint edge_fs;
+    longint reference;
+    longint spanned_edge;
+    longint fall_fs;
+    logic [31:0] status;
+    logic [31:0] moves;
+
+    // clear the activity, so that an uncut move commits
+    core(OP_EPOCH_CLR, 0);
+    set_operands(bucket, 32'(member), 32'h0, 3'b011);
+    edge_fs = steady_pclk_edge(now_fs() + 6 * clk_period_fs);
+    reference = clk_edges_at(edge_fs);
+
+    // place the fall 0.2 ns before the edge that the pulse spans
+    spanned_edge = reference + lock_offset + distance - 5;
+    fall_fs = spanned_edge * clk_period_fs - 200000;
+    wait_pclk_edge(edge_fs);
+    move_in_background(bucket, member);
+    wait_until_cycle(spanned_edge - 3);
+    #(real'(fall_fs - now_fs()) * 1.0e-6);
+    core_reset_assert();
+    #0.468;
+    rst_n = 1'b1;
+    wait_fork(fall_fs, "the move access");
+    change_park(0, 1);
+    note($sformatf("pulse over clk edge %0d, hub reset aimed at LOCK+%0d on edge %0d", spanned_edge, distance,
+                   reference + lock_offset + distance));
+
+    // check that nothing ran after the reset and that every copy agrees
+    wait_core_ready();
+    reg_read(REG_MOVE_STATUS, status);
+    reg_read(REG_MOVE_COUNT, moves);
+    if (status != 32'h0 || moves != 32'h0)
+      fail($sformatf("MOVE_STATUS %h MOVE_COUNT %h after the core reset, expected reset values", status, moves));
+    live_words();
+    agree_on_bucket(1);
+    reg_read(REG_MOVE_STATUS, status);
+    reg_read(REG_MOVE_COUNT, moves);
+    if (status != 32'h0 || moves != 32'h0)
+      fail($sformatf("MOVE_STATUS %h MOVE_COUNT %h after the lookups, expected reset values", status, moves));
+  endtask
+
+  task automatic run_reset_lock();
+    int bucket = OPERAND_BUCKET;
+    int delay;
+    int lock_offset;
+    int probe_member;
+    short_reset_tables();
+
+    // The probe's first new result is sampled three cycles after the hub drives LOCK, which
+    // the slices take on the edge after it
+    probe_member = int'(m_table[bucket - 1]);
+    probe_setup(bucket - 1, PROBE_GROUP);
+    probe_calibrate(bucket, delay);
+    lock_offset = delay - 2;
+    note($sformatf("the slices take LOCK %0d cycles after the MOVE access begins", lock_offset));
+
+    // Restore the probe bucket, so that the trials keep the rule that no bucket in the word of
+    // a moving bucket holds a down member
+    probe_on[7] = 1'b0;
+    lane_source[7] = SOURCE_IDLE;
+    core(OP_TABLE_WR, bucket - 1, 32'(probe_member));
+
+    // Place the hub reset from one to seven edges after LOCK. Placements 6 and 7 fall between
+    // DECIDE and the table write.
+    for (int distance = 1; distance <= 7; distance++)
+      lock_trial(bucket, lock_offset, distance);
+  endtask
+
   // Runs from the move protocol models
 
   localparam int MODEL_GROUP = 1;
@@ -3413,8 +3665,16 @@
       end
       "protocol": run_protocol();
       "access": run_access(1'b1);
+      "reset_command", "reset_lock": ;
       default: fatal($sformatf("no run named %0s", test_name));
     endcase
+
+    // The core_reset run ends with both runs of short pulses. Each is called from this one
+    // place, because a simulator that compiles to C++ copies a timed task into every caller.
+    if (test_name == "core_reset" || test_name == "reset_command")
+      run_reset_command();
+    if (test_name == "core_reset" || test_name == "reset_lock")
+      run_reset_lock();
     stop_traffic();
     finish_run();
   end
