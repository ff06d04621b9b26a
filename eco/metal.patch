--- a/rtl/wcmp_apb.sv
+++ b/rtl/wcmp_apb.sv
@@ -43,6 +43,10 @@
   logic                   core_down;
   logic                   hit_id;
   logic                   hit_core_state;
+  logic                   hit_revision;
+  logic                   read_only_write;
+  logic                   write_only_read;
+  logic                   access_error;
   logic                   hit_core;
   logic                   bad_code;
   logic                   local_access;
@@ -83,7 +87,14 @@
   assign hit_core_state = apb_paddr == OFFSET_CORE_STATE;
   assign hit_core = apb_paddr[1:0] == 2'b00 && apb_paddr >= OFFSET_CTRL && apb_paddr <= OFFSET_LAST;
   assign bad_code = apb_paddr == OFFSET_OP_CMD && apb_pwrite && apb_pwdata[3:0] > CMD_LAST;
-  assign local_access = hit_id || hit_core_state;
+  assign hit_revision = apb_paddr == OFFSET_REVISION;
+  assign local_access = hit_id || hit_core_state || hit_revision;
+
+  // A write to a read-only register (the local ones, and the core's from RESULT_LO up) and a
+  // read of the write-only OP_CMD end at once with an error and never reach the core.
+  assign read_only_write = apb_pwrite && (local_access || (hit_core && apb_paddr >= OFFSET_RESULT_LO));
+  assign write_only_read = !apb_pwrite && apb_paddr == OFFSET_OP_CMD;
+  assign access_error = read_only_write || write_only_read;
 
   // select the local read data
   always_comb begin
@@ -92,19 +103,21 @@
       local_data = ENGINE_ID;
     end else if (!apb_pwrite && hit_core_state) begin
       local_data = {30'd0, !core_down, core_reset_seen || core_in_reset_pclk};
+    end else if (!apb_pwrite && hit_revision) begin
+      local_data = {28'd0, METAL_REVISION};
     end
   end
 
   // start a core access
   assign req_start = (state == APB_IDLE || state == APB_START) && apb_psel && !orphan && hit_core && !bad_code
-                     && !core_down && req_idle;
+                     && !access_error && !core_down && req_idle;
   assign req_abort = state == APB_WAIT && core_down;
   assign req_write = apb_pwrite;
   assign req_addr = apb_paddr;
   assign req_wdata = apb_pwdata;
 
-  // Take an access in its setup phase. Local registers, errors, orphaned access phases and
-  // accesses while the core is down answer with no wait.
+  // Take an access in its setup phase. Local registers, errors, orphaned access phases,
+  // read-only writes, reads of OP_CMD and accesses while the core is down answer with no wait.
   always_ff @(posedge pclk) begin
     if (!prst_n) begin
       state <= APB_IDLE;
@@ -114,10 +127,10 @@
       case (state)
         APB_IDLE, APB_START: begin
           if (apb_psel) begin
-            if (orphan || local_access || !hit_core || bad_code || core_down) begin
+            if (orphan || local_access || !hit_core || bad_code || access_error || core_down) begin
               state <= APB_RESPOND;
               pready_q <= 1'b1;
-              pslverr_q <= orphan || !local_access;
+              pslverr_q <= orphan || !local_access || access_error;
             end else if (req_idle) begin
               state <= APB_WAIT;
             end else begin
--- a/rtl/wcmp_pkg.sv
+++ b/rtl/wcmp_pkg.sv
@@ -96,6 +96,7 @@
   // APB register byte offsets
   localparam logic [11:0] OFFSET_ID = 12'h000;
   localparam logic [11:0] OFFSET_CORE_STATE = 12'h004;
+  localparam logic [11:0] OFFSET_REVISION = 12'h008;
   localparam logic [11:0] OFFSET_CTRL = 12'h010;
   localparam logic [11:0] OFFSET_EPOCH = 12'h014;
   localparam logic [11:0] OFFSET_AVG_INTERVAL = 12'h018;
@@ -111,6 +112,8 @@
   localparam logic [11:0] OFFSET_LANE_LOOKUPS = 12'h040;
   localparam logic [11:0] OFFSET_LAST = 12'h07C;
   localparam logic [31:0] ENGINE_ID = 32'h57434D50;
+  // metal revision, read from REVISION[3:0]
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
   // lanes of the engine
   localparam int SLICES = 4;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -158,7 +158,8 @@ Run                    What it covers
                        still answered), accesses rejected at once while it is low and
                        in the first cycle of its release with no effect, a reset
                        after a move's LOCK (the move commits, and only once), and a
-                       reset during a fill, which still completes.
+                       reset during a fill, which still completes. The run then goes
+                       on with the checks of ``test=access`` from the state it leaves.
 ``test=protocol``      The runs from the move protocol models, described below.
 ``test=rank``          Samples to every member that the second part leaves alone,
                        one fold, and every member's state read through MEMBER_RD.
@@ -171,6 +172,29 @@ Run                    What it covers
                        the visit must read word 18 before it picks 1153. No visit may
                        start while CTRL[0] is clear, and once it is set each group
                        moves exactly the bucket that the reference model picks.
+``test=access``        The access rules of metal revision 1. Every read-only word is
+                       written with its inverse and with zero, and a read of OP_CMD
+                       is sent with operands that any code would act on. Each must
+                       end with ``apb_pslverr``, no wait state and ``apb_prdata``
+                       zero, and the registers, the lane counters and the table keep
+                       their values. A CTRL read set up right after a refused access
+                       may wait at most one cycle more than after a quiet period, so
+                       a refused access that still reached the core's crossing fails. The same writes are sent while the core still
+                       runs a 4,096-bucket fill whose access an APB reset ended, and
+                       must end before the fill can. REVISION reads 1 with no wait
+                       state, also in a core reset and until CORE_STATE shows the
+                       core ready. Read-only writes, REVISION reads and TOLERANCE
+                       writes are then set up at edges 1 to 4 of an APB reset release
+                       (one set up at edge 2 must end with ``apb_pslverr`` after one
+                       wait state), a read-only write is the first access after a
+                       core reset and the first once the core is ready, and 60 random
+                       steps mix read-only writes with lookups, load samples, table
+                       writes and other accesses. It also covers read-write
+                       registers, codes 9 to 15 and addresses outside the map. The
+                       ``core_reset`` and ``apb_reset`` runs add REVISION reads and
+                       read-only writes inside their resets. This run is not in the
+                       sign-off list, because the ``apb_reset`` run ends with the
+                       same checks. It starts them from power-on.
 ====================== ==============================================================
 
 Findings DR-9, DR-10, DR-12 and DR-13 are covered by sign-off runs, not by
@@ -394,6 +418,12 @@ sent then, because the top's own registers shift too. The final revision's
 field order is tested only through the symmetric groups of the ``lookup`` run.
 Counters are not run to their wrap.
 
+After their core reset the access checks compare LANE_LOOKUPS alone, because
+a result that falls due as the reset asserts may be left out of LANE_SUBST.
+When they follow the ``apb_reset`` run, OP_ADDR, OP_DATA0 and OP_DATA1 are
+compared only after they are written, because they have no reset value and
+still hold the last operation's operands.
+
 Mutants that no run catches
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
--- a/tb/wcmp_engine_tb.sv
+++ b/tb/wcmp_engine_tb.sv
@@ -948,6 +948,38 @@ module wcmp_engine_tb;
       fail($sformatf("%0s of %h waited %0d cycles before apb_pslverr", write ? "write" : "read", address, apb_waits));
   endtask
 
+  int refusals = 0;
+
+  // A read-only write or a read of OP_CMD: apb_pslverr with no wait state and zero read data
+  task automatic reg_refuse(input bit write, input logic [11:0] address, input logic [31:0] data = 32'h0);
+    logic [31:0] rdata;
+    bit slave_error;
+    string what = $sformatf("%0s of %h", write ? "write" : "read", address);
+    apb_transfer(write, address, data, rdata, slave_error);
+    if (!slave_error)
+      fail($sformatf("%0s ended without apb_pslverr", what));
+    if (apb_waits != 0)
+      fail($sformatf("%0s waited %0d cycles", what, apb_waits));
+    if (rdata !== 32'h0)
+      fail($sformatf("%0s ended with apb_prdata %h, expected zero", what, rdata));
+    refusals++;
+  endtask
+
+  // A local register read: no error, no wait state
+  task automatic reg_local(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
+    logic [31:0] data;
+    reg_read(address, data);
+    if (apb_waits != 0)
+      fail($sformatf("read of local register %h waited %0d cycles", address, apb_waits));
+    if ((data & mask) !== (value & mask))
+      fail($sformatf("local register %h reads %h, expected %h under mask %h", address, data, value, mask));
+  endtask
+
+  task automatic forget_operands();
+    for (int index = 0; index < 3; index++)
+      op_cache_valid[index] = 1'b0;
+  endtask
+
   task automatic set_operands(int address, logic [31:0] data0, logic [31:0] data1, int used);
     logic [31:0] values [3];
     logic [11:0] registers [3];
@@ -2244,6 +2276,9 @@ module wcmp_engine_tb;
     reg_reject(1'b1, REG_TOLERANCE, 32'd5);
     reg_expect(REG_ID, ID_VALUE);
     reg_expect(REG_CORE_STATE, 32'h1, 32'h3);
+    reg_local(REG_REVISION, REVISION_VALUE);
+    reg_refuse(1'b1, REG_ID, 32'h0);
+    reg_refuse(1'b1, REG_RESULT_LO, 32'h0);
     #17.9;
     rst_n = 1'b1;
     first_core_access();
@@ -2478,6 +2513,10 @@ module wcmp_engine_tb;
     reg_reject(1'b1, REG_TOLERANCE, 32'h11);
     reg_reject(1'b0, REG_ID, 32'h0);
     reg_reject(1'b1, REG_OP_CMD, 32'd5);
+    reg_refuse(1'b1, REG_ID, 32'h0);
+    reg_refuse(1'b1, REG_LANE_LOOKUPS, 32'h0);
+    reg_refuse(1'b0, REG_OP_CMD);
+    reg_reject(1'b0, REG_REVISION, 32'h0);
     wait_cycles(100);
 
     // The access whose setup edge is the first of the release is still rejected
@@ -2491,6 +2530,7 @@ module wcmp_engine_tb;
     reg_reject(1'b1, REG_TOLERANCE, 32'h22);
     reg_expect(REG_TOLERANCE, 32'd7);
     reg_expect(REG_ID, ID_VALUE);
+    reg_local(REG_REVISION, REVISION_VALUE);
     counter_bounds(5);
     wait_cycles(100);
 
@@ -2940,6 +2980,377 @@ module wcmp_engine_tb;
     valid_bit();
   endtask
 
+  // Access rules
+
+  localparam int READ_ONLY_WORDS = 23;
+  localparam int FILL_WHOLE_CYCLES = 4096;
+
+  // ID, REVISION, CORE_STATE, the result and move words, then the sixteen lane counters
+  function automatic logic [11:0] read_only_word(input int index);
+    logic [11:0] named [7] = '{REG_ID, REG_REVISION, REG_CORE_STATE, REG_RESULT_LO, REG_RESULT_HI, REG_MOVE_STATUS,
+                               REG_MOVE_COUNT};
+    if (index < 7)
+      return named[index];
+    return REG_LANE_LOOKUPS + 12'(4 * (index - 7));
+  endfunction
+
+  // Read-write registers, undefined codes and addresses outside the map. The operand registers
+  // have no stated reset value, so after another run they are compared only once written.
+  task automatic access_map(input bit from_power_on);
+    logic [11:0] outside [7] = '{12'h009, 12'h00A, 12'h00C, 12'h011, 12'h080, 12'h100, 12'hFFC};
+    logic [11:0] registers [7] = '{REG_CTRL, REG_EPOCH, REG_AVG_INTERVAL, REG_TOLERANCE, REG_OP_ADDR, REG_OP_DATA0,
+                                   REG_OP_DATA1};
+    logic [31:0] values [7] = '{32'h1, 32'h89ABCDEF, 32'h00ABCDEF, 32'h00123456, 32'hABC, 32'hDEADBEEF, 32'h13579BDF};
+    logic [31:0] masks [7] = '{32'h1, 32'hFFFFFFFF, 32'hFFFFFF, 32'hFFFFFF, 32'hFFF, 32'hFFFFFFFF, 32'hFFFFFFFF};
+    note("read-write registers, undefined codes and addresses outside the map");
+    reg_local(REG_ID, ID_VALUE);
+    reg_local(REG_CORE_STATE, 32'h2, 32'h3);
+    reg_local(REG_REVISION, REVISION_VALUE);
+    foreach (registers[index]) begin
+      if (from_power_on || registers[index] < REG_OP_ADDR)
+        reg_expect(registers[index], 32'h0, masks[index]);
+      reg_write(registers[index], values[index]);
+      reg_expect(registers[index], values[index], masks[index]);
+    end
+    forget_operands();
+    for (int index = 0; index < 4; index++)
+      reg_write(registers[index], 32'h0);
+    core(OP_EPOCH_CLR, 0);
+    act_known = 1'b1;
+    for (int code = 9; code <= 15; code++)
+      reg_reject(1'b1, REG_OP_CMD, 32'(code));
+    foreach (outside[index]) begin
+      reg_reject(1'b0, outside[index], 32'h0);
+      reg_reject(1'b1, outside[index], 32'h1234);
+    end
+  endtask
+
+  // Give every read-only word a nonzero value: lane counts, a committed move and a member read
+  task automatic access_values();
+    int bucket = 2048 + 77;
+    int result;
+    logic [63:0] word;
+    traffic(GROUP_A);
+    wait_cycles(300);
+    stop_traffic();
+    activity_check(5);
+    software_move(bucket, live_member_after(int'(m_table[bucket])), result);
+    if (result != MOVE_COMMITTED)
+      fail($sformatf("the move of idle bucket %0d did not commit", bucket));
+    core(OP_WEIGHT_WR, GROUP_ALL, 32'hA5);
+    member_read(GROUP_ALL, word);
+    if (word[31:24] != 8'hA5)
+      fail($sformatf("member %0d state %h after a weight of A5", GROUP_ALL, word));
+  endtask
+
+  // Write every read-only word at a quiet moment, with its inverse and with zero
+  task automatic read_only_quiet();
+    note("read-only writes with no traffic");
+    for (int index = 0; index < READ_ONLY_WORDS; index++) begin
+      logic [11:0] address = read_only_word(index);
+      logic [31:0] previous;
+      logic [31:0] current;
+      reg_read(address, previous);
+      if (previous == 32'h0)
+        fail($sformatf("register %h reads zero, so a write of zero to it would not show", address));
+      reg_refuse(1'b1, address, ~previous);
+      reg_refuse(1'b1, address, 32'h0);
+      reg_read(address, current);
+      if (current !== previous)
+        fail($sformatf("register %h reads %h after refused writes, %h before", address, current, previous));
+    end
+    reg_local(REG_ID, ID_VALUE);
+    reg_local(REG_REVISION, REVISION_VALUE);
+    reg_local(REG_CORE_STATE, 32'h2);
+    counters_check();
+  endtask
+
+  // A read of OP_CMD with operands that any code would act on visibly
+  task automatic op_cmd_read();
+    int bucket = 2048 + 93;
+    int member = live_member_after(int'(m_table[bucket]));
+    logic [11:0] watched [4] = '{REG_RESULT_LO, REG_RESULT_HI, REG_MOVE_STATUS, REG_MOVE_COUNT};
+    logic [31:0] saved [4];
+    note("reads of OP_CMD");
+    set_operands(bucket, 32'(member), 32'(member | 1 << 8), 3'b111);
+    foreach (watched[index])
+      reg_read(watched[index], saved[index]);
+    for (int count = 0; count < 3; count++)
+      reg_refuse(1'b0, REG_OP_CMD);
+    wait_cycles(200);
+    foreach (watched[index])
+      reg_expect(watched[index], saved[index]);
+    lookup_everywhere(bucket);
+    core(OP_TABLE_WR, bucket, 32'(member));
+    lookup_everywhere(bucket);
+  endtask
+
+  // A refused access must leave the crossing to the core idle. A core read set up on the edge
+  // after it would otherwise wait for the stray request, which is its only visible trace.
+  task automatic refused_then_core_read();
+    logic [11:0] addresses [3] = '{REG_RESULT_LO, REG_OP_CMD, REG_ID};
+    bit writes [3] = '{1'b1, 1'b0, 1'b1};
+    logic [31:0] unused;
+    int quiet_waits = 0;
+    int refused_waits = 0;
+    note("core reads set up right after refused accesses");
+
+    // measure CTRL reads after a quiet period
+    for (int count = 0; count < 8; count++) begin
+      wait_cycles(120 + 5 * count);
+      reg_read(REG_CTRL, unused);
+      if (apb_waits > quiet_waits)
+        quiet_waits = apb_waits;
+    end
+    note($sformatf("CTRL reads after a quiet period waited up to %0d cycles", quiet_waits));
+
+    // refuse an access, then read CTRL with no idle cycle between
+    foreach (addresses[index])
+      for (int count = 0; count < 3; count++) begin
+        string what = $sformatf("%0s of %h", writes[index] ? "write" : "read", addresses[index]);
+        longint refused_end;
+        wait_cycles(120 + 7 * count);
+        reg_refuse(writes[index], addresses[index], 32'hFFFFFFFF);
+        refused_end = apb_end_cycle;
+        reg_read(REG_CTRL, unused);
+        if ((apb_begin_cycle - refused_end) * clk_period_fs > PCLK_PERIOD_FS)
+          fail($sformatf("the CTRL read after the refused %0s was not set up on the next pclk edge", what));
+        if (apb_waits > quiet_waits + 1)
+          fail($sformatf("a CTRL read right after the refused %0s waited %0d cycles, %0d after a quiet period",
+                         what, apb_waits, quiet_waits));
+        if (apb_waits > refused_waits)
+          refused_waits = apb_waits;
+      end
+    note($sformatf("CTRL reads right after refused accesses waited up to %0d cycles", refused_waits));
+  endtask
+
+  // The core still runs a whole-table fill whose access an APB reset ended; read-only writes
+  // must not wait for it
+  task automatic read_only_busy_core();
+    logic [11:0] watched [4] = '{REG_RESULT_LO, REG_RESULT_HI, REG_MOVE_STATUS, REG_MOVE_COUNT};
+    logic [31:0] saved [4];
+    longint fill_first;
+    longint fall_fs;
+    longint last_end;
+    note("read-only writes while the core runs a fill cut off by an APB reset");
+    foreach (watched[index])
+      reg_read(watched[index], saved[index]);
+    fork_done = 1'b0;
+    fork
+      begin
+        bit slave_error;
+        core_op(OP_FILL, 0, 32'(FILL_WHOLE_CYCLES), 32'(64 << 8), slave_error);
+        fork_error = slave_error;
+        fork_end_fs = now_fs();
+        fork_done = 1'b1;
+      end
+    join_none
+    while (!(apb_psel === 1'b1 && apb_paddr == REG_OP_CMD))
+      @(posedge clk);
+    fill_first = cycle;
+    wait_cycles(60);
+    #0.37;
+    fall_fs = now_fs();
+    presetn = 1'b0;
+    forget_operands();
+    wait_fork(fall_fs, "the fill access");
+    reg_refuse(1'b1, REG_RESULT_LO, ~saved[0]);
+    reg_refuse(1'b1, REG_ID, 32'h0);
+    reg_reject(1'b0, REG_REVISION, 32'h0);
+    #21.0;
+    presetn = 1'b1;
+    repeat (3) @(posedge pclk);
+    for (int index = 0; index < READ_ONLY_WORDS; index++)
+      reg_refuse(1'b1, read_only_word(index), 32'hFFFFFFFF);
+    reg_refuse(1'b0, REG_OP_CMD);
+    reg_local(REG_REVISION, REVISION_VALUE);
+    last_end = apb_end_cycle;
+    if (last_end >= fill_first + FILL_WHOLE_CYCLES)
+      fail($sformatf("the refused accesses ended at cycle %0d, when the fill begun at %0d may have ended", last_end,
+                     fill_first));
+    else
+      note($sformatf("%0d refused accesses ended %0d cycles before the fill can end", READ_ONLY_WORDS + 1,
+                     fill_first + FILL_WHOLE_CYCLES - last_end));
+    reg_expect(watched[0], saved[0]);
+    note($sformatf("the RESULT_LO read after them waited %0d cycles for the core", apb_waits));
+    for (int index = 1; index < 4; index++)
+      reg_expect(watched[index], saved[index]);
+    wait_until_cycle(fill_first + FILL_WHOLE_CYCLES + 200);
+    change_apply(0);
+    counters_check();
+  endtask
+
+  // APB reset released so that one access has its setup phase at edge 1 to 4 of the release:
+  // a write of ID or MOVE_COUNT, a REVISION read or a TOLERANCE write. The APB logic leaves its
+  // reset only after edge 2, so an access set up there ends after one wait state, as an access
+  // phase without a setup phase.
+  task automatic apb_release_sweep();
+    logic [31:0] moves;
+    note("first accesses after an APB reset, under traffic");
+    reg_read(REG_MOVE_COUNT, moves);
+    for (int setup_edge = 1; setup_edge <= 4; setup_edge++)
+      for (int kind = 0; kind < 4; kind++) begin
+        bit write = kind != 1;
+        bit read_only = kind == 0 || kind == 3;
+        logic [11:0] registers [4] = '{REG_ID, REG_REVISION, REG_TOLERANCE, REG_MOVE_COUNT};
+        logic [11:0] address = registers[kind];
+        logic [31:0] wdata = kind == 2 ? 32'(16 * setup_edge + kind) : 32'hFFFFFFFF;
+        bit refused = read_only || setup_edge <= 2;
+        int access_cycles = setup_edge == 2 ? 2 : 1;
+        longint first_fs;
+        logic [31:0] rdata;
+        bit slave_error;
+        string what = $sformatf("%0s of %h set up at edge %0d of the APB reset release", write ? "write" : "read",
+                                address, setup_edge);
+        reg_write(REG_TOLERANCE, 32'h7);
+        apb_align_passive();
+        #1.3;
+        presetn = 1'b0;
+        forget_operands();
+        repeat (3) @(posedge pclk);
+        first_fs = now_fs();
+        #4.0;
+        presetn = 1'b1;
+        repeat (setup_edge - 1) @(posedge pclk);
+        apb_transfer(write, address, wdata, rdata, slave_error);
+        if (slave_error != refused)
+          fail($sformatf("%0s ended %0s apb_pslverr", what, slave_error ? "with" : "without"));
+        if ((refused || kind == 1) && now_fs() != first_fs + longint'(setup_edge + access_cycles) * PCLK_PERIOD_FS)
+          fail($sformatf("%0s ended %0.1f pclk cycles after its setup edge, expected %0d", what,
+                         real'(now_fs() - first_fs - longint'(setup_edge) * PCLK_PERIOD_FS) / real'(PCLK_PERIOD_FS),
+                         access_cycles));
+        if (read_only && rdata !== 32'h0)
+          fail($sformatf("%0s ended with apb_prdata %h", what, rdata));
+        if (kind == 1 && !refused && rdata !== REVISION_VALUE)
+          fail($sformatf("%0s gave %h", what, rdata));
+        reg_expect(REG_TOLERANCE, kind == 2 && !refused ? wdata : 32'h7);
+        reg_expect(REG_MOVE_COUNT, moves);
+        reg_local(REG_ID, ID_VALUE);
+      end
+    reg_write(REG_TOLERANCE, 32'h0);
+  endtask
+
+  // Read-only writes and REVISION reads during a core reset, in the first access after its
+  // release, while the core is down, and first once it is ready
+  task automatic core_reset_access();
+    logic [31:0] state;
+    int down_reads = 0;
+    int polls = 0;
+    note("read-only writes around a core reset, under traffic");
+    #0.291;
+    core_reset_assert();
+    reg_local(REG_CORE_STATE, 32'h1, 32'h3);
+    reg_local(REG_REVISION, REVISION_VALUE);
+    for (int index = 0; index < READ_ONLY_WORDS; index++)
+      reg_refuse(1'b1, read_only_word(index), 32'hFFFFFFFF);
+    reg_refuse(1'b0, REG_OP_CMD);
+    reg_reject(1'b1, REG_TOLERANCE, 32'h5);
+    reg_local(REG_ID, ID_VALUE);
+
+    // first access after the release
+    apb_align_passive();
+    #2.1;
+    rst_n = 1'b1;
+    reg_refuse(1'b1, REG_ID, 32'h0);
+
+    // A read of CORE_STATE that shows the core down after a REVISION read shows it down during it
+    do begin
+      reg_local(REG_REVISION, REVISION_VALUE);
+      reg_refuse(1'b1, REG_MOVE_COUNT, 32'hFFFFFFFF);
+      reg_read(REG_CORE_STATE, state);
+      if (state[1] !== 1'b1)
+        down_reads++;
+      polls++;
+      if (polls > 400)
+        fatal("CORE_STATE never showed the core ready");
+    end while (state[1] !== 1'b1);
+    if (down_reads == 0)
+      fail("no REVISION read fell while the core was down after its reset");
+    else
+      note($sformatf("%0d REVISION reads while the core was down after its reset", down_reads));
+
+    // first access once the core is ready
+    reg_refuse(1'b1, REG_MOVE_COUNT, 32'hFFFFFFFF);
+    reg_expect(REG_MOVE_COUNT, 32'h0);
+    reg_expect(REG_MOVE_STATUS, 32'h0);
+    restore_live();
+  endtask
+
+  // Read-only writes among lookups, load samples, table writes and other accesses
+  task automatic read_only_under_traffic();
+    note("read-only writes under traffic");
+    traffic(GROUP_A);
+    sample_random = 1'b1;
+    for (int step = 0; step < 60; step++) begin
+      int choice = random_below(6);
+      wait_cycles(random_below(5));
+      case (choice)
+        0: begin
+          int lane = random_below(LANES);
+          counter_bounds(lane);
+          reg_refuse(1'b1, REG_LANE_LOOKUPS + 12'(4 * lane), 32'h0);
+          reg_refuse(1'b1, REG_LANE_SUBST + 12'(4 * lane), 32'h0);
+          counter_bounds(lane);
+        end
+        1: begin
+          logic [11:0] address = read_only_word(3 + random_below(4));
+          logic [31:0] previous;
+          reg_read(address, previous);
+          reg_refuse(1'b1, address, ~previous);
+          reg_expect(address, previous);
+        end
+        2: begin
+          int index = random_below(3);
+          reg_refuse(1'b1, read_only_word(index), random32());
+          reg_local(REG_ID, ID_VALUE);
+          reg_local(REG_REVISION, REVISION_VALUE);
+        end
+        3: reg_refuse(1'b0, REG_OP_CMD);
+        4: begin
+          logic [31:0] value = random32() & 32'hFFFFFF;
+          reg_write(REG_TOLERANCE, value);
+          reg_expect(REG_TOLERANCE, value);
+        end
+        default: begin
+          int bucket = random_below(2048);
+          core(OP_TABLE_WR, bucket, 32'(live_member_after(int'(m_table[bucket]))));
+        end
+      endcase
+    end
+    sample_random = 1'b0;
+    stop_traffic();
+    reg_write(REG_TOLERANCE, 32'h0);
+    counters_check();
+  endtask
+
+  task automatic run_access(input bit from_power_on);
+    access_map(from_power_on);
+    setup_tables();
+    access_values();
+    read_only_quiet();
+    op_cmd_read();
+    refused_then_core_read();
+    read_only_busy_core();
+    read_only_under_traffic();
+    traffic(GROUP_A);
+    apb_release_sweep();
+    core_reset_access();
+
+    // Results still due when the core reset fell may go uncounted, so only lookups are compared
+    stop_traffic();
+    for (int lane = 0; lane < LANES; lane++)
+      reg_expect(REG_LANE_LOOKUPS + 12'(4 * lane), 32'(lane_lookups[lane]));
+    note($sformatf("%0d accesses refused by the access rules", refusals));
+  endtask
+
+  // Access rules at the end of the APB reset run, from the state it leaves
+  task automatic access_after_apb_reset();
+    note("access rules after the APB reset checks");
+    stop_traffic();
+    reg_write(REG_TOLERANCE, 32'h0);
+    run_access(1'b0);
+  endtask
+
   initial begin
     for (int slot = 0; slot < SLOTS; slot++) begin
       change_active[slot] = 1'b0;
@@ -2993,8 +3404,12 @@ module wcmp_engine_tb;
       "back_to_back": run_back_to_back();
       "epoch": run_epoch();
       "core_reset": run_core_reset();
-      "apb_reset": run_apb_reset();
+      "apb_reset": begin
+        run_apb_reset();
+        access_after_apb_reset();
+      end
       "protocol": run_protocol();
+      "access": run_access(1'b1);
       default: fatal($sformatf("no run named %0s", test_name));
     endcase
     stop_traffic();
--- a/tb/wcmp_tb_pkg.sv
+++ b/tb/wcmp_tb_pkg.sv
@@ -4,6 +4,7 @@ package wcmp_tb_pkg;
   // register offsets
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_CORE_STATE = 12'h004;
+  localparam logic [11:0] REG_REVISION = 12'h008;
   localparam logic [11:0] REG_CTRL = 12'h010;
   localparam logic [11:0] REG_EPOCH = 12'h014;
   localparam logic [11:0] REG_AVG_INTERVAL = 12'h018;
@@ -19,6 +20,7 @@ package wcmp_tb_pkg;
   localparam logic [11:0] REG_LANE_LOOKUPS = 12'h040;
   localparam logic [11:0] REG_LANE_SUBST = 12'h060;
   localparam logic [31:0] ID_VALUE = 32'h57434D50;
+  localparam logic [31:0] REVISION_VALUE = 32'h1;
 
   // operation codes
   localparam int OP_TABLE_WR = 0;
