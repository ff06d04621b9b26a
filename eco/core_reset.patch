--- a/rtl/wcmp_apb.sv
+++ b/rtl/wcmp_apb.sv
@@ -40,6 +40,7 @@
   apb_state_t             state;
   logic                   core_reset_clear;
   logic                   core_reset_seen;
+  logic                   core_reset_pclk;
   logic                   core_down;
   logic                   hit_id;
   logic                   hit_core_state;
@@ -66,18 +67,28 @@
 
   assign core_reset_seen = !core_reset_clear;
 
+  // The capture rises at any time, so two flops resynchronize it before any other use.
+  // Every pclk register then takes one view of a core reset at each edge.
+  wcmp_sync #(
+    .WIDTH (1)
+  ) u_core_reset_sync (
+    .clk (pclk),
+    .d   (core_reset_seen),
+    .q   (core_reset_pclk)
+  );
+
   // wait for the core to show its reset
   always_ff @(posedge pclk) begin
     if (!prst_n) begin
       core_hold <= 1'b0;
-    end else if (core_reset_seen) begin
+    end else if (core_reset_pclk) begin
       core_hold <= 1'b1;
     end else if (!core_ready_pclk) begin
       core_hold <= 1'b0;
     end
   end
 
-  assign core_down = core_reset_seen || core_hold || !core_ready_pclk;
+  assign core_down = core_reset_pclk || core_hold || !core_ready_pclk;
 
   // An access phase with no setup phase seen began in an APB reset, so it ends with an error.
   assign orphan = state == APB_IDLE && apb_penable;
@@ -102,7 +113,7 @@
     if (!apb_pwrite && hit_id) begin
       local_data = ENGINE_ID;
     end else if (!apb_pwrite && hit_core_state) begin
-      local_data = {30'd0, !core_down, core_reset_seen || core_in_reset_pclk};
+      local_data = {30'd0, !core_down, core_reset_pclk || core_in_reset_pclk};
     end else if (!apb_pwrite && hit_revision) begin
       local_data = {28'd0, METAL_REVISION};
     end
--- a/rtl/wcmp_engine.sv
+++ b/rtl/wcmp_engine.sv
@@ -340,7 +340,7 @@
   wcmp_hub u_hub (
     .clk                  (clk),
     .rst_n                (hub_rst_n),
-    .checks_n             (rst_n),
+    .scan_en              (scan_en),
     .issue_ctl            (issue_ctl),
     .issue_cfg            (issue_cfg),
     .issue_ctl_op         (issue_ctl_op),
--- a/rtl/wcmp_hub.sv
+++ b/rtl/wcmp_hub.sv
@@ -4,7 +4,7 @@
 (
   input  logic                              clk,
   input  logic                              rst_n,
-  input  logic                              checks_n,
+  input  logic                              scan_en,
 
   // bus issue from the sequencer
   input  logic                              issue_ctl,
@@ -296,22 +296,34 @@
   assign move_count = {veto_count, commit_count};
 
   // Check the move table on the bus: LOCK, four quiet edges, DECIDE, six quiet edges.
-  // The checks also wait for the engine's reset pin, because from a random power-up state the
-  // hub's own reset register can read high for the edges before the reset reaches it.
+  // The checks start once the hub's own reset has been seen and stop in shift, since its
+  // reset register starts from any state at power-up and shift scrambles the bus registers.
+`ifndef SYNTHESIS
+  bit reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (scan_en) begin
+      reset_seen <= 1'b0;
+    end else if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
   for (genvar k = 1; k <= 6; k++) begin : g_move_table
     if (k <= 4) begin : g_lock
-      lock_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_n !== 1'b1)
+      lock_held: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
         $past(ctl_valid[0] && ctl_op[0] == CTL_LOCK, k) |-> !ctl_valid[0]);
     end else if (k == 5) begin : g_decide
-      decide_on_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_n !== 1'b1)
+      decide_on_time: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
         $past(ctl_valid[0] && ctl_op[0] == CTL_LOCK, k) |-> ctl_valid[0] && ctl_op[0] == CTL_DECIDE);
     end
-    decide_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_n !== 1'b1)
+    decide_held: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
       $past(ctl_valid[0] && ctl_op[0] == CTL_DECIDE, k) |-> !ctl_valid[0]);
   end
 
   // check that the four slices report together
-  slices_agree: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_n !== 1'b1)
+  slices_agree: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
     (act_valid_q == '0 || act_valid_q == '1) && (table_wr_q == '0 || table_wr_q == '1));
+`endif
 
 endmodule
--- a/tb/wcmp_engine_tb.sv
+++ b/tb/wcmp_engine_tb.sv
@@ -3239,6 +3239,9 @@
     note("read-only writes around a core reset, under traffic");
     #0.291;
     core_reset_assert();
+
+    // The APB side sees a core reset from the third pclk edge after the fall
+    repeat (2) @(posedge pclk);
     reg_local(REG_CORE_STATE, 32'h1, 32'h3);
     reg_local(REG_REVISION, REVISION_VALUE);
     for (int index = 0; index < READ_ONLY_WORDS; index++)
