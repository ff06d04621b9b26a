// Engine testbench
module wcmp_engine_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import wcmp_tb_pkg::*;

  localparam longint PCLK_PERIOD_FS = 64'd10_000_000;
  localparam longint PCLK_PHASE_FS = 64'd3_333_700;
  localparam int SLOTS = 3;
  localparam int MOVES = 4096;
  localparam int SCRIPT_DEPTH = 2048;

  // Run options
  string test_name;
  real period_ns;
  longint clk_period_fs;
  int unsigned rng_state;
  longint watchdog_ns;
  int errors = 0;
  int revision = REV_UNKNOWN;
  bit judging = 1'b0;
  bit finished = 1'b0;
  longint results_total = 0;
  longint results_exact = 0;
  int moves_committed = 0;
  int moves_vetoed = 0;

  // Engine ports
  logic clk;
  logic pclk;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic req_valid [LANES];
  logic [319:0] req_key [LANES];
  logic [7:0] req_group [LANES];
  logic [11:0] req_tag [LANES];
  logic rsp_valid [LANES];
  logic [7:0] rsp_member [LANES];
  logic [11:0] rsp_tag [LANES];
  logic [1:0] rsp_status [LANES];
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
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [125:0] scan_in = '0;
  logic [125:0] scan_out;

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
    .lk00_req_valid(req_valid[0]), .lk00_req_key(req_key[0]), .lk00_req_group(req_group[0]), .lk00_req_tag(req_tag[0]),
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
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Clocks

  longint cycle = 0;
  longint clk_first_fs = 0;
  longint pclk_period_fs = 0;
  longint pclk_phase_fs = PCLK_PHASE_FS;

  // Keep the exact period from the command line; rising edges fall at whole multiples of it
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.671;
    clk_period_fs = longint'(period_ns * 1.0e6);
    clk_first_fs = clk_period_fs;
    pclk_period_fs = PCLK_PERIOD_FS;
  end

  wcmp_tb_clock u_clk (.period_fs(clk_period_fs), .first_fs(clk_first_fs), .clock(clk));

  // Offset pclk so that its edges never meet a clk edge
  wcmp_tb_clock u_pclk (.period_fs(pclk_period_fs), .first_fs(pclk_phase_fs), .clock(pclk));

  // Read the time through a variable: the simulator truncates $realtime to whole
  // nanoseconds when it stands inside a product
  function automatic longint now_fs();
    realtime stamp = $realtime;
    return longint'(stamp * 1.0e6);
  endfunction

  // Number of clk rising edges up to and including a time
  function automatic longint clk_edges_at(longint time_fs);
    return time_fs / clk_period_fs;
  endfunction

  // Next pclk edge whose following periods each hold the larger count of clk edges, so that
  // a crossing launched at any of them lands on the same clk edge count from the first
  function automatic longint steady_pclk_edge(longint after_fs);
    longint per_period = PCLK_PERIOD_FS / clk_period_fs + longint'(PCLK_PERIOD_FS % clk_period_fs != 0);
    longint edge_fs = PCLK_PHASE_FS;
    if (after_fs >= PCLK_PHASE_FS)
      edge_fs = PCLK_PHASE_FS + ((after_fs - PCLK_PHASE_FS) / PCLK_PERIOD_FS + 1) * PCLK_PERIOD_FS;
    forever begin
      bit steady = 1'b1;
      for (int period = 0; period < 4; period++) begin
        longint first = edge_fs + period * PCLK_PERIOD_FS;
        if (clk_edges_at(first + PCLK_PERIOD_FS) - clk_edges_at(first) != per_period)
          steady = 1'b0;
      end
      if (steady)
        return edge_fs;
      edge_fs += PCLK_PERIOD_FS;
    end
  endfunction

  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR [%0s] cycle %0d: %0s", test_name, cycle, message);
    if (errors == 40)
      $display("ERROR [%0s] further errors are counted only", test_name);
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    $display("[%0s] %0d results checked, %0d with one allowed result; %0d software moves committed, %0d vetoed",
             test_name, results_total, results_exact, moves_committed, moves_vetoed);
    if (errors == 0) begin
      $display("[%0s] done at cycle %0d, %0.1f ns", test_name, cycle, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("[%0s] %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

  function automatic void note(string message);
    $display("[%0s] cycle %0d: %0s", test_name, cycle, message);
  endfunction

  // Give the protocol run, which takes about 180 us, twice the usual time
  initial begin
    string run;
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns))
      watchdog_ns = $value$plusargs("test=%s", run) && run == "protocol" ? 400000 : 200000;
    #(real'(watchdog_ns));
    if (!finished) begin
      $display("ERROR [%0s] watchdog after %0d ns", test_name, watchdog_ns);
      errors++;
      finish_run();
    end
  end

  // Random numbers, own generator so that every simulator gives the same run

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [319:0] random_key();
    logic [319:0] key;
    for (int word = 0; word < 10; word++)
      key[32*word +: 32] = random32();
    return key;
  endfunction

  // Hash

  logic [31:0] crc_table [256];
  logic [31:0] low_inverse [32];

  function automatic logic [31:0] crc(logic [319:0] key);
    logic [31:0] value = 32'h0;
    for (int byte_index = 39; byte_index >= 0; byte_index--)
      value = (value << 8) ^ crc_table[value[31:24] ^ key[8*byte_index +: 8]];
    return value;
  endfunction

  // Invert the hash over the low key word, which is linear with a zero start
  function automatic void build_hash_tables();
    logic [31:0] value [32];
    logic [31:0] source [32];
    int rank = 0;
    for (int index = 0; index < 256; index++) begin
      logic [31:0] entry = 32'(index) << 24;
      for (int step = 0; step < 8; step++)
        entry = entry[31] ? ((entry << 1) ^ CRC_POLY) : (entry << 1);
      crc_table[index] = entry;
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      value[bit_index] = crc_bits(320'(1) << bit_index);
      source[bit_index] = 32'(1) << bit_index;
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
        logic [31:0] swap_source = source[pivot];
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

  function automatic logic [319:0] key_for_hash(logic [31:0] target, logic [287:0] upper);
    logic [319:0] key = {upper, 32'h0};
    logic [31:0] residue = target ^ crc(key);
    logic [31:0] low = 32'h0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      if (residue[bit_index])
        low ^= low_inverse[bit_index];
    key[31:0] = low;
    return key;
  endfunction

  // Reference state of the tables, with pending changes laid over it

  localparam int CHANGE_FILL = 1;
  localparam int CHANGE_DESC = 2;
  localparam int CHANGE_LIVE = 3;
  localparam int CHANGE_MOVE = 4;

  logic [7:0] m_table [4096];
  logic [33:0] m_desc [256];
  logic [255:0] m_live;

  bit change_active [SLOTS];
  bit change_armed [SLOTS];
  bit clear_armed = 1'b0;
  int change_kind [SLOTS];
  int change_addr [SLOTS];
  int change_length [SLOTS];
  int change_first [SLOTS];
  int change_members [SLOTS];
  logic [33:0] change_data [SLOTS];
  int change_move [SLOTS];

  function automatic logic [7:0] view_table(int bucket, int combo);
    logic [7:0] member = m_table[bucket];
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!change_active[slot] || !combo[slot])
        continue;
      if (change_kind[slot] == CHANGE_FILL) begin
        int position = (bucket - change_addr[slot] + 4096) % 4096;
        if (position < change_length[slot])
          member = 8'(fill_member(change_first[slot], change_members[slot], position));
      end else if (change_kind[slot] == CHANGE_MOVE && bucket == change_addr[slot]) begin
        member = change_data[slot][7:0];
      end
    end
    return member;
  endfunction

  function automatic descriptor_t view_desc(int group, int combo);
    logic [33:0] word = m_desc[group];
    for (int slot = 0; slot < SLOTS; slot++)
      if (change_active[slot] && combo[slot] && change_kind[slot] == CHANGE_DESC && change_addr[slot] == group)
        word = change_data[slot];
    return unpack_descriptor(word);
  endfunction

  function automatic bit view_live(int member, int combo);
    bit live = m_live[member];
    for (int slot = 0; slot < SLOTS; slot++)
      if (change_active[slot] && combo[slot] && change_kind[slot] == CHANGE_LIVE && change_addr[slot] == member / 32)
        live = change_data[slot][member % 32];
    return live;
  endfunction

  // One lookup under one view: member, status and hashed bucket
  function automatic void resolve(logic [31:0] hash, descriptor_t descriptor, int combo,
                                  output int member, output int status, output int index);
    int word_start;
    index = -1;
    if (descriptor.count == 0) begin
      member = 0;
      status = ST_NONE;
      return;
    end
    index = bucket_index(hash, descriptor);
    member = int'(view_table(index, combo));
    if (view_live(member, combo)) begin
      status = ST_HIT;
      return;
    end
    word_start = index - index % 8;
    for (int step = 1; step < 8; step++) begin
      int bucket = word_start + (index + step) % 8;
      int candidate = int'(view_table(bucket, combo));
      if (in_range(bucket, descriptor) && view_live(candidate, combo)) begin
        member = candidate;
        status = ST_SUBST;
        return;
      end
    end
    if (view_live(int'(descriptor.fallback), combo)) begin
      member = int'(descriptor.fallback);
      status = ST_FALLBACK;
      return;
    end
    member = 0;
    status = ST_NONE;
  endfunction

  // Activity as software can know it

  localparam int ACT_CLEAN = 0;
  localparam int ACT_MAYBE = 1;
  localparam int ACT_SURE = 2;
  localparam int CLEAR_MARGIN = 14;

  int act [4096];
  longint act_stamp [4096];
  bit act_known = 1'b1;
  bit clear_pending = 1'b0;
  longint clear_begin = 0;

  function automatic void act_hit(int bucket, bit sure, longint sample);
    act_stamp[bucket] = sample;
    if (sure)
      act[bucket] = ACT_SURE;
    else if (act[bucket] == ACT_CLEAN)
      act[bucket] = ACT_MAYBE;
  endfunction

  function automatic void act_reset();
    for (int bucket = 0; bucket < 4096; bucket++) begin
      act[bucket] = ACT_CLEAN;
      act_stamp[bucket] = -64'd1000000;
    end
  endfunction

  // A lookup shortly before the clear's access may count in either epoch
  function automatic void act_clear_done();
    for (int bucket = 0; bucket < 4096; bucket++)
      act[bucket] = (act_stamp[bucket] >= clear_begin - CLEAR_MARGIN) ? ACT_MAYBE : ACT_CLEAN;
    clear_pending = 1'b0;
  endfunction

  // Moves seen from the lookup side

  int move_next = 1;
  int mv_bucket [MOVES];
  int mv_member [MOVES];
  int mv_old [MOVES];
  int mv_new [MOVES];
  int mv_result [MOVES];
  int mv_start_act [MOVES];

  function automatic int move_open(int bucket, int member);
    int id = move_next;
    move_next = (move_next + 1) % MOVES;
    if (move_next == 0)
      move_next = 1;
    mv_bucket[id] = bucket;
    mv_member[id] = member;
    mv_old[id] = 0;
    mv_new[id] = 0;
    mv_result[id] = -1;
    mv_start_act[id] = act_known ? act[bucket] : ACT_MAYBE;
    return id;
  endfunction

  function automatic void move_seen(int id, bit seen_new);
    if (mv_result[id] == MOVE_COMMITTED && !seen_new)
      fail($sformatf("bucket %0d returned its old member after its move to %0d committed", mv_bucket[id], mv_member[id]));
    else if (mv_result[id] > MOVE_COMMITTED && seen_new)
      fail($sformatf("bucket %0d returned member %0d of a move that did not commit", mv_bucket[id], mv_member[id]));
    if (seen_new)
      mv_new[id]++;
    else
      mv_old[id]++;
  endfunction

  // Judge a move's outcome against what the lookups saw
  function automatic void move_close(int id, int result);
    string name = result == MOVE_COMMITTED ? "committed" : (result == MOVE_VETOED ? "vetoed" : "stale");
    mv_result[id] = result;
    if (result == MOVE_COMMITTED && mv_old[id] != 0)
      fail($sformatf("move of bucket %0d committed, but %0d lookups on it during the move returned the old member",
                     mv_bucket[id], mv_old[id]));
    if (result != MOVE_COMMITTED && mv_new[id] != 0)
      fail($sformatf("move of bucket %0d %0s, but %0d lookups on it returned the new member",
                     mv_bucket[id], name, mv_new[id]));
    if (result == MOVE_COMMITTED && mv_start_act[id] == ACT_SURE)
      fail($sformatf("move of bucket %0d committed after a hit in this epoch", mv_bucket[id]));
    if (result == MOVE_VETOED && mv_start_act[id] == ACT_CLEAN && mv_old[id] == 0 && mv_new[id] == 0 &&
        act[mv_bucket[id]] == ACT_CLEAN)
      fail($sformatf("move of bucket %0d vetoed with no hit since the clear", mv_bucket[id]));
  endfunction

  // Scoreboard

  localparam int ALTERNATIVES = 8;

  typedef struct packed {
    longint sample;
    logic [11:0] tag;
    logic [7:0] group;
    logic [3:0] count;
    logic [ALTERNATIVES*8-1:0] member;
    logic [ALTERNATIVES*2-1:0] status;
    logic [ALTERNATIVES*16-1:0] info;
    logic [SLOTS-1:0] watch;
    logic [SLOTS*16-1:0] move_id;
    logic optional;
    logic [12:0] index;
  } pending_t;

  typedef struct packed {
    logic [319:0] key;
    logic [7:0] group;
    logic scripted;
    logic differs;
    logic [31:0] expect_final;
    logic [31:0] expect_base;
  } request_t;

  pending_t lane_pending [LANES][$];
  request_t lane_script [LANES][$];
  request_t lane_driven [LANES];
  logic [11:0] lane_tag [LANES];

  // traffic sources
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_STREAM = 2;
  localparam int SOURCE_WALK = 3;

  int lane_source [LANES];
  logic [319:0] stream_key [LANES];
  int stream_group [LANES];
  longint stream_start [LANES];
  longint stream_stop [LANES];
  int stream_period [LANES];
  int walk_group [LANES];
  int walk_base [LANES];
  longint walk_start [LANES];
  longint walk_stop [LANES];
  int traffic_group [$];

  // probes: lanes whose result changes mark a table write
  bit probe_on [LANES];
  int probe_member [LANES];
  longint probe_change [LANES];
  int probe_changes [LANES];

  // last result of each lane
  int last_member [LANES];

  // statistics
  longint tag_sample [LANES][4096];
  longint lane_lookups [LANES];
  longint lane_subst [LANES];
  int latency_max = 0;
  bit window_on = 1'b0;
  longint window_first = 0;
  longint window_last = 0;
  longint slice_results [4];

  // reset bookkeeping
  longint release_edges = 0;

  function automatic void add_alternative(ref pending_t entry, input int member, input int status, input int combo,
                                          input int rev_mask);
    for (int alt = 0; alt < entry.count; alt++)
      if (entry.member[8*alt +: 8] == member[7:0] && entry.status[2*alt +: 2] == status[1:0]) begin
        entry.info[16*alt + combo] = 1'b1;
        entry.info[16*alt + 8 +: 2] |= rev_mask[1:0];
        return;
      end
    if (entry.count == ALTERNATIVES) begin
      fail("too many possible results for one lookup");
      return;
    end
    entry.member[8*entry.count +: 8] = member[7:0];
    entry.status[2*entry.count +: 2] = status[1:0];
    entry.info[16*entry.count +: 16] = '0;
    entry.info[16*entry.count + combo] = 1'b1;
    entry.info[16*entry.count + 8 +: 2] = rev_mask[1:0];
    entry.count++;
  endfunction

  // Every result the lookup may give under the pending changes and the open revision
  function automatic pending_t expect_lookup(logic [319:0] key, int group, longint sample);
    pending_t entry = '0;
    logic [31:0] hash_plain = crc(key);
    logic [31:0] hash_swapped = 32'h0;
    bit swapped_done = 1'b0;
    int active_mask = 0;
    int first_index = -2;
    bit index_agree = 1'b1;
    int indices [$];
    entry.sample = sample;
    entry.group = 8'(group);
    for (int slot = 0; slot < SLOTS; slot++)
      if (change_active[slot])
        active_mask |= 1 << slot;
    for (int combo = 0; combo < (1 << SLOTS); combo++) begin
      descriptor_t descriptor;
      if ((combo & ~active_mask) != 0)
        continue;
      descriptor = view_desc(group, combo);
      for (int rev = REV_BASE; rev <= REV_FINAL; rev++) begin
        int member;
        int status;
        int index;
        logic [31:0] hash = hash_plain;
        int rev_mask = 1 << (rev - 1);
        if (revision != REV_UNKNOWN && rev != revision)
          continue;
        if (rev == REV_FINAL && descriptor.symmetric) begin
          if (!swapped_done) begin
            hash_swapped = crc(symmetric_key(key));
            swapped_done = 1'b1;
          end
          hash = hash_swapped;
        end else if (rev == REV_FINAL && revision == REV_UNKNOWN) begin
          continue;
        end
        if (!descriptor.symmetric && revision == REV_UNKNOWN)
          rev_mask = 3;
        resolve(hash, descriptor, combo, member, status, index);
        add_alternative(entry, member, status, combo, rev_mask);
        if (index >= 0) begin
          if (first_index == -2)
            first_index = index;
          else if (first_index != index)
            index_agree = 1'b0;
          indices.push_back(index);
          for (int slot = 0; slot < SLOTS; slot++)
            if (change_active[slot] && change_kind[slot] == CHANGE_MOVE && change_addr[slot] == index) begin
              entry.watch[slot] = 1'b1;
              entry.move_id[16*slot +: 16] = 16'(change_move[slot]);
            end
        end
      end
    end
    entry.index = first_index >= 0 ? {1'b1, 12'(first_index)} : '0;
    foreach (indices[position])
      act_hit(indices[position], index_agree && !clear_pending, sample);
    return entry;
  endfunction

  function automatic string describe(pending_t entry);
    string text = "";
    for (int alt = 0; alt < entry.count; alt++)
      text = {text, $sformatf(" %0d/%0d", entry.member[8*alt +: 8], entry.status[2*alt +: 2])};
    return text;
  endfunction

  function automatic void check_result(int lane, pending_t entry);
    logic [7:0] member = rsp_member[lane];
    logic [1:0] status = rsp_status[lane];
    int combos = 0;
    int revs = 0;
    bit found = 1'b0;
    if (rsp_tag[lane] !== entry.tag)
      fail($sformatf("lane %0d: tag %h, expected %h (sampled at %0d)", lane, rsp_tag[lane], entry.tag, entry.sample));
    for (int alt = 0; alt < entry.count; alt++)
      if (entry.member[8*alt +: 8] === member && entry.status[2*alt +: 2] === status) begin
        found = 1'b1;
        combos |= int'(entry.info[16*alt +: 8]);
        revs |= int'(entry.info[16*alt + 8 +: 2]);
      end
    if (!found) begin
      fail($sformatf("lane %0d group %0d bucket %0d sampled at %0d: member %0d status %0d, expected%0s",
                     lane, entry.group, entry.index[11:0], entry.sample, member, status, describe(entry)));
      return;
    end
    if (revision == REV_UNKNOWN && revs != 3) begin
      revision = revs == 1 ? REV_BASE : REV_FINAL;
      note($sformatf("symmetric groups behave as the %0s revision", revision == REV_BASE ? "base" : "final"));
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      bit all_new = 1'b1;
      bit all_old = 1'b1;
      if (!entry.watch[slot])
        continue;
      for (int combo = 0; combo < (1 << SLOTS); combo++)
        if (combos[combo]) begin
          if (combo[slot])
            all_old = 1'b0;
          else
            all_new = 1'b0;
        end
      if (all_new != all_old)
        move_seen(int'(entry.move_id[16*slot +: 16]), all_new);
    end
    last_member[lane] = int'(member);
    if (status != 2'(ST_HIT))
      lane_subst[lane]++;
    if (probe_on[lane] && int'(member) != probe_member[lane]) begin
      probe_member[lane] = int'(member);
      probe_change[lane] = entry.sample;
      probe_changes[lane]++;
    end
  endfunction

  // Take the requests at the rising edge that samples them; read results and drive the next
  // requests at the falling edge, where nothing the design does can race with the bench
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n !== 1'b1)
      release_edges = 0;
    else
      release_edges = release_edges + 1;
    sample_lanes();
  end

  always @(negedge clk) begin
    check_lanes();
    drive_lanes();
    drive_samples();
  end

  function automatic void check_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      bit matched = 1'b0;
      if (!judging)
        continue;
      if ($isunknown(rsp_valid[lane])) begin
        fail($sformatf("lane %0d: rsp_valid unknown", lane));
        continue;
      end
      if (rsp_valid[lane]) begin
        longint latency = cycle - tag_sample[lane][rsp_tag[lane]];
        if (latency >= 0 && latency < 4096 && int'(latency) > latency_max)
          latency_max = int'(latency);
      end
      while (lane_pending[lane].size() != 0 && lane_pending[lane][0].sample + LATENCY < cycle) begin
        if (!lane_pending[lane][0].optional)
          fail($sformatf("lane %0d: no result for the request sampled at %0d", lane, lane_pending[lane][0].sample));
        void'(lane_pending[lane].pop_front());
      end
      if (lane_pending[lane].size() != 0 && lane_pending[lane][0].sample + LATENCY == cycle) begin
        pending_t entry = lane_pending[lane].pop_front();
        if (rsp_valid[lane]) begin
          check_result(lane, entry);
          matched = 1'b1;
          results_total++;
          if (entry.count == 1)
            results_exact++;
          if (window_on && cycle > window_first && cycle <= window_last)
            slice_results[lane / 2]++;
        end else if (!entry.optional) begin
          fail($sformatf("lane %0d: no result for the request sampled at %0d", lane, entry.sample));
        end
      end
      if (rsp_valid[lane] && !matched)
        fail($sformatf("lane %0d: result with tag %h that no request is due for", lane, rsp_tag[lane]));
    end
  endfunction

  function automatic void sample_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      pending_t entry;
      if (req_valid[lane] !== 1'b1)
        continue;
      if (!judging || rst_n !== 1'b1 || release_edges < SERVE_EDGE)
        continue;
      entry = expect_lookup(req_key[lane], int'(req_group[lane]), cycle);
      entry.tag = req_tag[lane];
      tag_sample[lane][req_tag[lane]] = cycle;
      if (lane_driven[lane].scripted)
        cross_check(lane, entry);
      lane_pending[lane].push_back(entry);
      lane_lookups[lane]++;
    end
  endfunction

  // The bench's own model must agree with the generator's
  function automatic void cross_check(int lane, pending_t entry);
    logic [31:0] wanted = revision == REV_FINAL ? lane_driven[lane].expect_final : lane_driven[lane].expect_base;
    bit found = 1'b0;
    if (revision == REV_UNKNOWN && lane_driven[lane].differs)
      return;
    for (int alt = 0; alt < entry.count; alt++)
      if (entry.member[8*alt +: 8] == wanted[7:0] && entry.status[2*alt +: 2] == wanted[9:8])
        found = 1'b1;
    if (!found || (wanted[31] && entry.index[11:0] != wanted[27:16]))
      fail($sformatf("testbench model and vector disagree on lane %0d group %0d: vector %0d/%0d bucket %0d, model%0s bucket %0d",
                     lane, lane_driven[lane].group, wanted[7:0], wanted[9:8], wanted[27:16], describe(entry),
                     entry.index[11:0]));
  endfunction

  function automatic logic [319:0] key_for_bucket(int bucket, int group);
    descriptor_t descriptor = unpack_descriptor(m_desc[group]);
    int offset = (bucket - int'(descriptor.base) + 4096) % 4096;
    logic [31:0] hash;
    logic [287:0] upper;
    if (offset >= int'(descriptor.count))
      fail($sformatf("bucket %0d is outside group %0d", bucket, group));
    hash = {random32()};
    hash[15:0] = hash_for_offset(offset, int'(descriptor.count));
    for (int word = 0; word < 9; word++)
      upper[32*word +: 32] = random32();
    return key_for_hash(hash, upper);
  endfunction

  function automatic void drive_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      request_t request = '0;
      bit valid = 1'b0;
      longint next = cycle + 1;
      if (lane_script[lane].size() != 0) begin
        request = lane_script[lane].pop_front();
        valid = 1'b1;
      end else begin
        int source = lane_source[lane];
        if (source == SOURCE_STREAM && next >= stream_start[lane] && next <= stream_stop[lane] &&
            (stream_period[lane] <= 1 || (next - stream_start[lane]) % stream_period[lane] == 0)) begin
          request.key = stream_key[lane];
          request.group = 8'(stream_group[lane]);
          valid = 1'b1;
        end else if (source == SOURCE_WALK && next >= walk_start[lane] && next <= walk_stop[lane]) begin
          request.key = key_for_bucket(walk_base[lane] + int'(next - walk_start[lane]), walk_group[lane]);
          request.group = 8'(walk_group[lane]);
          valid = 1'b1;
        end else if (source != SOURCE_IDLE && traffic_group.size() != 0) begin
          request.key = random_key();
          request.group = 8'(traffic_group[random_below(traffic_group.size())]);
          valid = 1'b1;
        end
      end
      lane_driven[lane] = request;
      req_valid[lane] = valid;
      if (valid) begin
        lane_tag[lane] = lane_tag[lane] + 12'd1;
        req_key[lane] = request.key;
        req_group[lane] = request.group;
        req_tag[lane] = lane_tag[lane];
      end
    end
  endfunction

  // Load samples

  typedef struct packed {
    logic [7:0] member;
    logic [15:0] load;
    logic [15:0] gap;
  } sample_t;

  sample_t sample_queue [$];
  int sample_wait = 0;
  bit sample_rotation = 1'b0;
  int rotation_member [4];
  int rotation_load [4];
  bit sample_random = 1'b0;

  function automatic void drive_samples();
    if (sample_random) begin
      ld_valid = 1'b1;
      ld_member = 8'(random_below(64));
      ld_load = 16'(random32());
    end else if (sample_rotation) begin
      ld_valid = 1'b1;
      ld_member = 8'(rotation_member[cycle % 4]);
      ld_load = 16'(rotation_load[cycle % 4]);
    end else if (sample_wait > 0) begin
      sample_wait--;
      ld_valid = 1'b0;
    end else if (sample_queue.size() != 0) begin
      sample_t sample = sample_queue.pop_front();
      ld_valid = 1'b1;
      ld_member = sample.member;
      ld_load = sample.load;
      sample_wait = int'(sample.gap);
    end else begin
      ld_valid = 1'b0;
    end
  endfunction

  // APB master

  int apb_wait_limit = 3000;
  longint apb_begin_cycle = 0;
  longint apb_end_cycle = 0;
  longint op_end_cycle = 0;
  int apb_waits = 0;
  logic [31:0] op_cache [3];
  bit op_cache_valid [3];

  // One process drives the bus; callers queue a transfer and wait for its end. This keeps
  // the transfer out of every caller, which the simulator would otherwise copy into each.
  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int apb_issued = 0;
  int apb_done = 0;
  logic [31:0] apb_rdata_last;
  bit apb_error_last;
  event apb_finished;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slave_error);
    int id;
    apb_requests.push_back({write, address, wdata});
    apb_issued++;
    id = apb_issued;
    while (apb_done < id)
      @(apb_finished);
    rdata = apb_rdata_last;
    slave_error = apb_error_last;
  endtask

  // Drive and read the bus at falling pclk edges; a transfer ends at the rising edge after
  // the falling edge that sees apb_pready. Pending model changes start with the setup phase.
  initial forever begin
    apb_request_t request;
    logic [31:0] rdata;
    bit slave_error;
    @(negedge pclk);
    if (apb_requests.size() == 0) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      continue;
    end
    request = apb_requests.pop_front();
    apb_begin_cycle = cycle;
    apb_paddr = request.address;
    apb_pwrite = request.write;
    apb_pwdata = request.data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    change_start();
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_waits = 0;
    while (apb_pready !== 1'b1) begin
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is unknown in an access to %h", request.address));
      apb_waits++;
      if (apb_waits > apb_wait_limit)
        fatal($sformatf("APB access to %h waited %0d pclk cycles", request.address, apb_waits));
      @(negedge pclk);
    end
    rdata = apb_prdata;
    slave_error = apb_pslverr;
    if ($isunknown(slave_error) || (!request.write && !slave_error && $isunknown(rdata)))
      fail($sformatf("APB access to %h ended with unknown data or error", request.address));
    @(posedge pclk);
    apb_end_cycle = cycle;
    apb_rdata_last = rdata;
    apb_error_last = slave_error;
    apb_done++;
    ->apb_finished;
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit slave_error;
    apb_transfer(1'b1, address, data, unused, slave_error);
    if (slave_error)
      fail($sformatf("write of %h to %h ended with apb_pslverr", data, address));
    if (address == REG_EPOCH && data != 0)
      act_known = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    apb_transfer(1'b0, address, 32'h0, data, slave_error);
    if (slave_error)
      fail($sformatf("read of %h ended with apb_pslverr", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

  // An access that must end with apb_pslverr, at once unless it names an undefined code
  task automatic reg_reject(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit at_once = 1'b1);
    logic [31:0] unused;
    bit slave_error;
    apb_transfer(write, address, data, unused, slave_error);
    if (!slave_error)
      fail($sformatf("%0s of %h did not end with apb_pslverr", write ? "write" : "read", address));
    if (at_once && apb_waits != 0)
      fail($sformatf("%0s of %h waited %0d cycles before apb_pslverr", write ? "write" : "read", address, apb_waits));
  endtask

  task automatic set_operands(int address, logic [31:0] data0, logic [31:0] data1, int used);
    logic [31:0] values [3];
    logic [11:0] registers [3];
    values[0] = 32'(address);
    values[1] = data0;
    values[2] = data1;
    registers[0] = REG_OP_ADDR;
    registers[1] = REG_OP_DATA0;
    registers[2] = REG_OP_DATA1;
    for (int index = 0; index < 3; index++)
      if (used[index] && (!op_cache_valid[index] || op_cache[index] !== values[index])) begin
        reg_write(registers[index], values[index]);
        op_cache[index] = values[index];
        op_cache_valid[index] = 1'b1;
      end
  endtask

  function automatic int change_open(int slot, int kind, int address, logic [33:0] data, int length, int first,
                                     int members);
    if (change_active[slot] || change_armed[slot])
      fail($sformatf("testbench change slot %0d is still busy", slot));
    change_armed[slot] = 1'b1;
    change_kind[slot] = kind;
    change_addr[slot] = address;
    change_data[slot] = data;
    change_length[slot] = length;
    change_first[slot] = first;
    change_members[slot] = members;
    change_move[slot] = 0;
    if (kind == CHANGE_MOVE)
      change_move[slot] = move_open(address, int'(data[7:0]));
    return change_move[slot];
  endfunction

  // Changes armed for the next transfer take effect when its setup phase is driven
  function automatic void change_start();
    for (int slot = 0; slot < SLOTS; slot++)
      if (change_armed[slot]) begin
        change_armed[slot] = 1'b0;
        change_active[slot] = 1'b1;
        if (change_kind[slot] == CHANGE_MOVE)
          mv_start_act[change_move[slot]] = act_known ? act[change_addr[slot]] : ACT_MAYBE;
      end
    if (clear_armed) begin
      clear_armed = 1'b0;
      clear_pending = 1'b1;
      clear_begin = cycle;
    end
  endfunction

  // Fold a finished change into the reference state
  function automatic void change_apply(int slot);
    case (change_kind[slot])
      CHANGE_FILL:
        for (int position = 0; position < change_length[slot]; position++)
          m_table[(change_addr[slot] + position) % 4096] = 8'(fill_member(change_first[slot], change_members[slot], position));
      CHANGE_DESC:
        m_desc[change_addr[slot]] = change_data[slot];
      CHANGE_LIVE:
        m_live[32*change_addr[slot] +: 32] = change_data[slot][31:0];
      CHANGE_MOVE:
        m_table[change_addr[slot]] = change_data[slot][7:0];
      default: ;
    endcase
    change_active[slot] = 1'b0;
  endfunction

  // Keep a change whose outcome is unknown in another slot until lookups settle it
  function automatic void change_park(int from, int to);
    change_active[to] = change_active[from];
    change_kind[to] = change_kind[from];
    change_addr[to] = change_addr[from];
    change_data[to] = change_data[from];
    change_length[to] = change_length[from];
    change_first[to] = change_first[from];
    change_members[to] = change_members[from];
    change_move[to] = change_move[from];
    change_active[from] = 1'b0;
    change_armed[from] = 1'b0;
  endfunction

  function automatic void change_drop(int slot);
    change_active[slot] = 1'b0;
    change_armed[slot] = 1'b0;
  endfunction

  int last_move_id = 0;
  int last_move_result = -1;
  int lock_cycles_max = 0;

  // One core operation through OP_ADDR, OP_DATA0, OP_DATA1 and OP_CMD, served by one process
  typedef struct packed {
    logic [3:0] code;
    logic [11:0] address;
    logic [31:0] data0;
    logic [31:0] data1;
  } core_request_t;

  core_request_t core_requests [$];
  bit streams_to_op_end = 1'b0;
  bit move_unsettled = 1'b0;
  int core_issued = 0;
  int core_done = 0;
  bit core_error_last;
  event core_kick;
  event core_finished;

  task automatic core_op(input int code, input int address, input logic [31:0] data0, input logic [31:0] data1,
                         output bit slave_error);
    int id;
    core_requests.push_back({4'(code), 12'(address), data0, data1});
    core_issued++;
    id = core_issued;
    ->core_kick;
    while (core_done < id)
      @(core_finished);
    slave_error = core_error_last;
  endtask

  initial forever begin
    core_request_t request;
    int code;
    int address;
    logic [31:0] data0;
    logic [31:0] data1;
    bit slave_error;
    logic [31:0] unused;
    int used;
    while (core_requests.size() == 0)
      @(core_kick);
    request = core_requests.pop_front();
    code = int'(request.code);
    address = int'(request.address);
    data0 = request.data0;
    data1 = request.data1;
    used = 3'b001;
    if (code == OP_EPOCH_CLR)
      used = 3'b000;
    else if (code == OP_DESC_WR || code == OP_FILL)
      used = 3'b111;
    else if (code != OP_ACT_RD && code != OP_MEMBER_RD)
      used = 3'b011;
    set_operands(address, data0, data1, used);
    case (code)
      OP_TABLE_WR: void'(change_open(0, CHANGE_FILL, address % 4096, 34'(data0[7:0]), 1, int'(data0[7:0]), 1));
      OP_FILL: void'(change_open(0, CHANGE_FILL, address % 4096, '0, int'(data0[12:0]), int'(data1[7:0]),
                                 int'(data1[15:8])));
      OP_DESC_WR: void'(change_open(0, CHANGE_DESC, address % 256, {data1[1:0], data0}, 0, 0, 0));
      OP_LIVE_WR: void'(change_open(0, CHANGE_LIVE, address % 8, 34'(data0), 0, 0, 0));
      OP_MOVE: last_move_id = change_open(0, CHANGE_MOVE, address % 4096, 34'(data0[7:0]), 0, 0, 0);
      OP_EPOCH_CLR: clear_armed = 1'b1;
      default: ;
    endcase
    apb_transfer(1'b1, REG_OP_CMD, 32'(code), unused, slave_error);
    op_end_cycle = apb_end_cycle;
    if (streams_to_op_end)
      for (int lane = 0; lane < LANES; lane++)
        if (stream_stop[lane] > op_end_cycle)
          stream_stop[lane] = op_end_cycle;
    if (!slave_error)
      case (code)
        OP_TABLE_WR, OP_FILL, OP_DESC_WR, OP_LIVE_WR: change_apply(0);
        OP_EPOCH_CLR: act_clear_done();
        OP_MOVE:
          if (move_unsettled)
            change_park(0, 2);
          else
            move_finish(0);
        default: ;
      endcase
    core_error_last = slave_error;
    core_done++;
    ->core_finished;
  end

  // Read MOVE_STATUS after a software move and settle its change
  task automatic move_finish(int slot);
    logic [31:0] status;
    int id = change_move[slot];
    int result;
    reg_read(REG_MOVE_STATUS, status);
    if (status[3])
      fail("MOVE_STATUS shows a move in progress after the MOVE access ended");
    if (int'(status[19:8]) != mv_bucket[id] || int'(status[27:20]) != mv_member[id])
      fail($sformatf("MOVE_STATUS %h names bucket %0d member %0d, expected %0d and %0d", status, status[19:8],
                     status[27:20], mv_bucket[id], mv_member[id]));
    if (status[2:0] == 3'b001) begin
      result = MOVE_COMMITTED;
      moves_committed++;
      if (int'(status[7:4]) > lock_cycles_max)
        lock_cycles_max = int'(status[7:4]);
      if (int'(status[7:4]) != LOCK_TO_WRITE)
        fail($sformatf("MOVE_STATUS gives %0d cycles from LOCK to the table write", status[7:4]));
    end else if (status[2:0] == 3'b010) begin
      result = MOVE_VETOED;
      moves_vetoed++;
    end else begin
      fail($sformatf("MOVE_STATUS %h after a software move is neither committed nor vetoed", status));
      result = MOVE_STALE;
    end
    last_move_result = result;
    move_close(id, result);
    if (result == MOVE_COMMITTED)
      change_apply(slot);
    else
      change_drop(slot);
  endtask

  task automatic core(input int code, input int address, input logic [31:0] data0 = 0, input logic [31:0] data1 = 0);
    bit slave_error;
    core_op(code, address, data0, data1, slave_error);
    if (slave_error)
      fail($sformatf("operation %0d on %0d ended with apb_pslverr", code, address));
  endtask

  task automatic software_move(input int bucket, input int member, output int result);
    core(OP_MOVE, bucket, 32'(member));
    result = last_move_result;
  endtask

  task automatic fill(input int start, input int length, input int first, input int members);
    core(OP_FILL, start, 32'(length), 32'(first | members << 8));
  endtask

  task automatic descriptor(input int group, input int base, input int count, input int fallback,
                            input bit symmetric = 1'b0);
    logic [33:0] word = pack_descriptor(base, count, fallback, symmetric);
    core(OP_DESC_WR, group, word[31:0], 32'(word[33:32]));
  endtask

  task automatic live_word(input int index, input logic [31:0] bits);
    core(OP_LIVE_WR, index, bits);
  endtask

  task automatic wait_cycles(input longint count);
    longint stop_at = cycle + count;
    while (cycle < stop_at)
      @(posedge clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // Wait until every queued lookup has been sent and answered
  task automatic drain();
    bit busy = 1'b1;
    longint limit = cycle + 20000;
    while (busy) begin
      @(posedge clk);
      busy = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (lane_script[lane].size() != 0)
          busy = 1'b1;
      if (cycle > limit)
        fatal("queued lookups were not sent");
    end
    wait_cycles(LATENCY + 3);
  endtask

  task automatic stop_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_source[lane] = SOURCE_IDLE;
      probe_on[lane] = 1'b0;
    end
    drain();
  endtask

  task automatic activity_check(input int word);
    logic [31:0] low;
    logic [31:0] high;
    core(OP_ACT_RD, word);
    reg_read(REG_RESULT_LO, low);
    reg_read(REG_RESULT_HI, high);
    if (!act_known)
      return;
    for (int position = 0; position < 64; position++) begin
      int bucket = 64 * word + position;
      bit value = position < 32 ? low[position] : high[position - 32];
      if (act[bucket] == ACT_CLEAN && value)
        fail($sformatf("activity of bucket %0d is set with no lookup on it since the clear", bucket));
      if (act[bucket] == ACT_SURE && !value)
        fail($sformatf("activity of bucket %0d is clear after a lookup on it", bucket));
    end
  endtask

  task automatic member_read(input int member, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    core(OP_MEMBER_RD, member);
    reg_read(REG_RESULT_LO, low);
    reg_read(REG_RESULT_HI, high);
    word = {high, low};
  endtask

  // Every lane's counters against the lookups and results seen
  task automatic counters_check();
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(REG_LANE_LOOKUPS + 12'(4 * lane), 32'(lane_lookups[lane]));
      reg_expect(REG_LANE_SUBST + 12'(4 * lane), 32'(lane_subst[lane]));
    end
  endtask

  // Resets

  // Requests sampled shortly before the reset may be answered or dropped
  function automatic void core_reset_begin();
    longint last_edge = cycle;
    for (int lane = 0; lane < LANES; lane++)
      for (int position = 0; position < lane_pending[lane].size(); position++)
        if (lane_pending[lane][position].sample + LATENCY > last_edge)
          lane_pending[lane][position].optional = 1'b1;
    m_live = '0;
    act_reset();
    act_known = 1'b1;
    clear_pending = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_lookups[lane] = 0;
      lane_subst[lane] = 0;
    end
    for (int index = 0; index < 3; index++)
      op_cache_valid[index] = 1'b0;
  endfunction

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_reset_begin();
  endtask

  task automatic wait_core_ready();
    logic [31:0] state;
    int polls = 0;
    do begin
      reg_read(REG_CORE_STATE, state);
      polls++;
      if (polls > 400)
        fatal("CORE_STATE never showed the core ready");
    end while (state[1] !== 1'b1);
    if (state[0] !== 1'b0)
      fail("CORE_STATE shows the core ready and in reset");
  endtask

  // Start from both resets, released at unrelated times
  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    act_reset();
    m_live = '0;
    for (int group = 0; group < 256; group++)
      m_desc[group] = '0;
    for (int bucket = 0; bucket < 4096; bucket++)
      m_table[bucket] = '0;
    #47.3;
    presetn = 1'b1;
    #13.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    judging = 1'b1;
    wait_core_ready();
  endtask

  // Scripts written by the vector generator

  logic [479:0] script_memory [SCRIPT_DEPTH];
  int script_lane = 0;

  task automatic member_expect(input int member, input logic [63:0] wanted);
    logic [63:0] word;
    int polls = 0;
    do begin
      member_read(member, word);
      polls++;
    end while (word !== wanted && polls < 12);
    if (word !== wanted)
      fail($sformatf("member %0d state %h, expected %h (average %0d/%0d, weight %0d/%0d, band %0d/%0d)", member, word,
                     wanted, word[23:0], wanted[23:0], word[31:24], wanted[31:24], word[33:32], wanted[33:32]));
  endtask

  // Fold once: open the interval, wait for the last changed member, close it again
  task automatic fold_once(input int sentinel, input int interval, input int average);
    logic [63:0] word;
    longint limit = cycle + 4 * interval + 6000;
    reg_write(REG_AVG_INTERVAL, 32'(interval));
    do begin
      member_read(sentinel, word);
      if (cycle > limit)
        fatal($sformatf("no fold: member %0d average stays %0d, expected %0d", sentinel, word[23:0], average));
    end while (int'(word[23:0]) != average);
    reg_write(REG_AVG_INTERVAL, 32'h0);
  endtask

  // Wait for a rebalancer move that the reference model expects
  task automatic move_expect(input int result, input bit last, input int bucket, input int member,
                             input logic [31:0] count);
    logic [31:0] status;
    logic [31:0] moves;
    longint limit = cycle + 20000;
    if (result == MOVE_COMMITTED)
      m_table[bucket] = 8'(member);
    if (result == MOVE_STALE) begin
      do begin
        reg_read(REG_MOVE_STATUS, status);
        if (cycle > limit)
          fatal($sformatf("no stale move of bucket %0d, MOVE_STATUS %h", bucket, status));
      end while (!(status[2] && !status[3] && int'(status[19:8]) == bucket));
      if (int'(status[27:20]) != member || status[1:0] != 2'b00)
        fail($sformatf("stale move reads MOVE_STATUS %h, expected member %0d", status, member));
      return;
    end
    if (!last)
      return;
    do begin
      reg_read(REG_MOVE_COUNT, moves);
      if (cycle > limit)
        fatal($sformatf("MOVE_COUNT stays %h, expected %h", moves, count));
    end while (moves !== count && moves[15:0] <= count[15:0] && moves[31:16] <= count[31:16]);
    if (moves !== count)
      fail($sformatf("MOVE_COUNT %h, expected %h", moves, count));
    reg_read(REG_MOVE_STATUS, status);
    if (int'(status[19:8]) != bucket || int'(status[27:20]) != member || status[3])
      fail($sformatf("MOVE_STATUS %h, expected bucket %0d member %0d", status, bucket, member));
    if (result == MOVE_COMMITTED && (status[2:0] != 3'b001 || int'(status[7:4]) != LOCK_TO_WRITE))
      fail($sformatf("MOVE_STATUS %h, expected a commit after %0d cycles", status, LOCK_TO_WRITE));
    if (result == MOVE_VETOED && status[2:0] != 3'b010)
      fail($sformatf("MOVE_STATUS %h, expected a veto", status));
  endtask

  task automatic check_range(input int group);
    descriptor_t descriptor = unpack_descriptor(m_desc[group]);
    for (int offset = 0; offset < int'(descriptor.count); offset++) begin
      request_t request = '0;
      int bucket = (int'(descriptor.base) + offset) % 4096;
      request.key = key_for_bucket(bucket, group);
      request.group = 8'(group);
      lane_script[script_lane].push_back(request);
      script_lane = (script_lane + 1) % LANES;
    end
    drain();
  endtask

  task automatic run_script(input string name);
    string path = {"tests/cases/", name, ".hex"};
    for (int index = 0; index < SCRIPT_DEPTH; index++)
      script_memory[index] = '0;
    $readmemh(path, script_memory);
    if (script_memory[0][479:448] == STEP_END)
      fatal($sformatf("no steps read from %0s", path));
    for (int index = 0; index < SCRIPT_DEPTH; index++) begin
      logic [479:0] record = script_memory[index];
      int op = int'(record[479:448]);
      logic [31:0] a = record[447:416];
      logic [31:0] b = record[415:384];
      logic [31:0] c = record[383:352];
      logic [31:0] d = record[351:320];
      logic [319:0] key = record[319:0];
      if (op != STEP_LOOKUP && op != STEP_HASH && op != STEP_SAMPLES && op != STEP_LABEL) begin
        bit queued = 1'b0;
        for (int lane = 0; lane < LANES; lane++)
          if (lane_script[lane].size() != 0)
            queued = 1'b1;
        if (queued)
          drain();
      end
      case (op)
        STEP_END: begin
          note($sformatf("%0s: %0d steps done", name, index));
          return;
        end
        STEP_LABEL: note($sformatf("%0s: part %0d", name, a));
        STEP_CORE_OP: core(int'(a), int'(b), c, d);
        STEP_REG_WR: reg_write(a[11:0], b);
        STEP_REG_EXPECT:
          if (d == 0 || int'(d) == revision)
            reg_expect(a[11:0], b, c);
          else if (revision == REV_UNKNOWN)
            note($sformatf("register %h not checked before the revision is known", a[11:0]));
        STEP_REG_WR_ERROR: reg_reject(1'b1, a[11:0], b, a[11:0] != REG_OP_CMD);
        STEP_REG_RD_ERROR: reg_reject(1'b0, a[11:0], 32'h0);
        STEP_LOOKUP: begin
          request_t request;
          request.key = key;
          request.group = b[7:0];
          request.scripted = 1'b1;
          request.differs = a[8];
          request.expect_final = c;
          request.expect_base = d;
          lane_script[a[2:0]].push_back(request);
        end
        STEP_HASH: begin
          if (crc(key) !== b || crc_bits(key) !== b)
            fail($sformatf("testbench hash %h, vector %h", crc(key), b));
          if (crc(symmetric_key(key)) !== c)
            fail($sformatf("testbench symmetric hash %h, vector %h", crc(symmetric_key(key)), c));
        end
        STEP_FLUSH: drain();
        STEP_SAMPLES:
          for (int position = 0; position < int'(c); position++) begin
            sample_t sample;
            sample.member = position % 2 == 0 ? a[7:0] : a[15:8];
            sample.load = position % 2 == 0 ? b[15:0] : b[31:16];
            sample.gap = d[15:0];
            sample_queue.push_back(sample);
          end
        STEP_SAMPLE_FLUSH: begin
          while (sample_queue.size() != 0 || sample_wait != 0)
            @(posedge clk);
          wait_cycles(2);
        end
        STEP_FOLD: fold_once(int'(a), int'(b), int'(c));
        STEP_MEMBER_EXPECT: member_expect(int'(a), {c, b});
        STEP_WAIT: wait_cycles(longint'(b));
        STEP_MOVE_EXPECT: move_expect(int'(a[1:0]), a[8], int'(b), int'(c), d);
        STEP_CHECK_RANGE: check_range(int'(a));
        STEP_SW_MOVE: begin
          int result;
          software_move(int'(b), int'(c), result);
          if (result != int'(a))
            fail($sformatf("software move of bucket %0d gave %0d, expected %0d", b, result, a));
        end
        STEP_COUNTERS: counters_check();
        default: fatal($sformatf("unknown step %h in %0s", op, path));
      endcase
    end
  endtask

  // Common table set-up for the runs that make their own traffic

  localparam int FALLBACK_MEMBER = 70;
  localparam int GROUP_A = 0;
  localparam int GROUP_B = 1;
  localparam int GROUP_C = 2;
  localparam int GROUP_ALL = 3;

  // Members 0 to 63 fill the table; every seventh is down so that substitution runs too
  task automatic setup_tables();
    logic [31:0] live0 = '0;
    logic [31:0] live1 = '0;
    fill(0, 4096, 0, 64);
    for (int member = 0; member < 64; member++)
      if (member % 7 != 6) begin
        if (member < 32)
          live0[member] = 1'b1;
        else
          live1[member - 32] = 1'b1;
      end
    live_word(0, live0);
    live_word(1, live1);
    live_word(2, 32'(1) << (FALLBACK_MEMBER - 64));
    descriptor(GROUP_A, 0, 2048, FALLBACK_MEMBER);
    descriptor(GROUP_B, 2048, 1024, FALLBACK_MEMBER);
    descriptor(GROUP_C, 3072, 1024, FALLBACK_MEMBER);
    descriptor(GROUP_ALL, 0, 4096, FALLBACK_MEMBER);
  endtask

  function automatic int live_member_after(int member);
    int next = (member + 1) % 64;
    while (!m_live[next])
      next = (next + 1) % 64;
    return next;
  endfunction

  task automatic traffic(input int group);
    traffic_group.delete();
    traffic_group.push_back(group);
    for (int lane = 0; lane < LANES; lane++)
      lane_source[lane] = SOURCE_RANDOM;
  endtask

  // Runs

  // Lookup function, group edge cases, registers and counters
  task automatic run_lookup();
    run_script("lookup");
  endtask

  // Sustained traffic on every lane with moves in flight
  localparam int GROUP_QUIET = 4;

  task automatic run_workload();
    int workload_cycles;
    int moves = 0;
    int result;
    longint stop;
    real lowest = 1.0e9;
    if (!$value$plusargs("cycles=%d", workload_cycles))
      workload_cycles = 12000;
    setup_tables();
    descriptor(GROUP_C, 3072, 512, FALLBACK_MEMBER);
    descriptor(GROUP_QUIET, 3584, 512, FALLBACK_MEMBER);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_AVG_INTERVAL, 32'd1500);

    // Give the quiet group one lookup in 64 so that some of its buckets stay idle
    traffic_group.delete();
    for (int share = 0; share < 21; share++) begin
      traffic_group.push_back(GROUP_A);
      traffic_group.push_back(GROUP_B);
      traffic_group.push_back(GROUP_C);
    end
    traffic_group.push_back(GROUP_QUIET);
    for (int lane = 0; lane < LANES; lane++)
      lane_source[lane] = SOURCE_RANDOM;
    sample_random = 1'b1;
    wait_cycles(300);

    // Open and close the window at falling edges, where cycle is settled
    @(negedge clk);
    window_first = cycle;
    window_last = cycle + 64'd1000000000;
    window_on = 1'b1;
    stop = cycle + workload_cycles;
    note($sformatf("steady state from cycle %0d for %0d cycles", window_first, workload_cycles));
    while (cycle < stop) begin
      int bucket = -1;

      // Alternate idle buckets of the quiet group, which commit, with hit ones, which veto
      if (moves % 4 == 3)
        for (int tries = 0; tries < 64 && bucket < 0; tries++) begin
          int candidate = random_below(2048);
          if (act[candidate] == ACT_SURE)
            bucket = candidate;
        end
      for (int tries = 0; tries < 256 && bucket < 0; tries++) begin
        int candidate = 3584 + random_below(512);
        if (act[candidate] == ACT_CLEAN)
          bucket = candidate;
      end
      if (bucket < 0) begin
        core(OP_EPOCH_CLR, 0);
        continue;
      end
      software_move(bucket, live_member_after(int'(m_table[bucket])), result);
      moves++;
      if (moves % 12 == 0)
        core(OP_EPOCH_CLR, 0);
      if (moves % 16 == 5)
        counter_bounds(moves % LANES);
    end
    @(negedge clk);
    window_last = cycle;
    wait_cycles(LATENCY + 2);
    window_on = 1'b0;
    sample_random = 1'b0;
    stop_traffic();
    for (int slice = 0; slice < 4; slice++) begin
      real rate = real'(slice_results[slice]) / (real'(window_last - window_first) * period_ns);
      note($sformatf("slice %0d: %0d results in %0d cycles, %0.4f G/s", slice, slice_results[slice],
                     window_last - window_first, rate));
      if (rate < lowest)
        lowest = rate;
    end
    note($sformatf("%0d software moves, %0d committed, %0d vetoed", moves, moves_committed, moves_vetoed));
    if (moves_committed == 0 || moves_vetoed == 0)
      fail("the workload needs both committed and vetoed moves");
    $display("FIGURE slice_lookup_gps %0.4f", lowest);
    $display("FIGURE lookup_latency_cycles %0d", latency_max);
    $display("FIGURE lock_commit_cycles %0d", lock_cycles_max);
  endtask

  // A counter read under traffic sees the count of some edge during the access
  task automatic counter_bounds(input int lane);
    logic [31:0] value;
    longint lowest = lane_lookups[lane];
    longint highest;
    reg_read(REG_LANE_LOOKUPS + 12'(4 * lane), value);
    highest = lane_lookups[lane];
    if (longint'(value) < (lowest & 64'hFFFFFFFF) || longint'(value) > (highest & 64'hFFFFFFFF))
      fail($sformatf("LANE_LOOKUPS of lane %0d reads %0d, outside %0d to %0d", lane, value, lowest, highest));
  endtask

  // Wait at pclk edges until the given one
  task automatic wait_pclk_edge(input longint edge_fs);
    while (now_fs() < edge_fs)
      @(posedge pclk);
    if (now_fs() != edge_fs)
      fail($sformatf("missed the pclk edge at %0d fs, now %0d fs", edge_fs, now_fs()));
  endtask

  // Every lane looks up one bucket from a chosen cycle on
  task automatic stream_bucket(input int bucket, input int group, input longint start, input int lanes);
    for (int lane = 0; lane < lanes; lane++) begin
      stream_key[lane] = key_for_bucket(bucket, group);
      stream_group[lane] = group;
      stream_start[lane] = start;
      stream_stop[lane] = 64'h3FFFFFFFFFFFFFFF;
      stream_period[lane] = 1;
      lane_source[lane] = SOURCE_STREAM;
    end
  endtask

  task automatic stream_end(input int lanes);
    longint stop = cycle + 1;
    for (int lane = 0; lane < lanes; lane++)
      stream_stop[lane] = stop;
    wait_cycles(LATENCY + 3);
  endtask

  // A software move with every lane on its bucket from reference + offset
  task automatic move_trial(input int bucket, input int offset, output int result, output longint reference);
    int member = live_member_after(int'(m_table[bucket]));
    longint edge_fs;
    set_operands(bucket, 32'(member), 32'h0, 3'b011);
    edge_fs = steady_pclk_edge(now_fs() + (longint'(offset < 0 ? -offset : 0) + 6) * clk_period_fs);
    reference = clk_edges_at(edge_fs);
    stream_bucket(bucket, GROUP_B, reference + offset, LANES);
    wait_pclk_edge(edge_fs);
    software_move(bucket, member, result);
    stream_end(LANES);
    for (int lane = 0; lane < LANES; lane++)
      lane_source[lane] = SOURCE_RANDOM;
  endtask

  int trial_offset [$];
  int trial_result [$];

  // Find the first stream start that lets the move commit, then move across it cycle by cycle
  task automatic move_sweep();
    int bucket = 2048 + 5;
    int result;
    longint reference;
    int low = -4;
    int high;
    int boundary;
    move_trial(bucket, 200, result, reference);
    bucket += 16;
    if (result != MOVE_COMMITTED)
      fail("a move with no lookup on its bucket during the access did not commit");
    high = int'(op_end_cycle - reference) + 2;
    note($sformatf("a MOVE access lasts %0d cycles", high - 2));
    move_trial(bucket, low, result, reference);
    bucket += 16;
    trial_offset.push_back(low);
    trial_result.push_back(result);
    if (result != MOVE_VETOED)
      fail("a move with lookups on its bucket from before the access committed");
    move_trial(bucket, high, result, reference);
    bucket += 16;
    trial_offset.push_back(high);
    trial_result.push_back(result);
    if (result != MOVE_COMMITTED)
      fail("a move with lookups from after the access vetoed");
    while (high - low > 1) begin
      int middle = (low + high) / 2;
      move_trial(bucket, middle, result, reference);
      bucket += 16;
      trial_offset.push_back(middle);
      trial_result.push_back(result);
      if (result == MOVE_COMMITTED)
        high = middle;
      else
        low = middle;
    end
    boundary = high;
    note($sformatf("lookups sampled from %0d cycles after the access begins see the move", boundary));

    // Hits in every cycle from just before the commit point on, in every lane
    for (int offset = boundary - 2; offset <= boundary + 4; offset++) begin
      move_trial(bucket, offset, result, reference);
      bucket += 16;
      trial_offset.push_back(offset);
      trial_result.push_back(result);
    end
    foreach (trial_offset[first])
      foreach (trial_offset[second])
        if (trial_offset[first] < trial_offset[second] && trial_result[first] == MOVE_COMMITTED &&
            trial_result[second] != MOVE_COMMITTED)
          fail($sformatf("a stream from offset %0d committed but one from %0d vetoed", trial_offset[first],
                         trial_offset[second]));
  endtask

  // Two rebalancer moves back to back, probes reading each move's table write
  localparam int PROBE_FIRST = 2568;
  localparam int PROBE_SECOND = 2584;
  localparam int FOLD_PERIOD = 6000;

  task automatic back_to_back();
    int period_estimate = 0;
    longint previous_change = 0;
    int late_seen = 0;
    int committed_seen = 0;
    longint gap_max = 0;
    logic [31:0] counts;
    logic [31:0] counts_before;
    int down_member = 6;

    live_word(4, (32'(1) << 2) | (32'(1) << 3) | (32'(1) << 12) | (32'(1) << 13));
    for (int member = 130; member <= 141; member++)
      if (member % 10 <= 1)
        core(OP_WEIGHT_WR, member, 32'd1);
    fill(PROBE_FIRST + 1, 7, 130, 2);
    core(OP_TABLE_WR, PROBE_FIRST, 32'(down_member));
    fill(PROBE_SECOND + 1, 7, 140, 2);
    core(OP_TABLE_WR, PROBE_SECOND, 32'(down_member));
    descriptor(20, PROBE_FIRST + 1, 7, 130);
    descriptor(21, PROBE_SECOND + 1, 7, 140);
    descriptor(22, PROBE_FIRST, 2, down_member);
    descriptor(23, PROBE_SECOND, 2, down_member);
    reg_write(REG_TOLERANCE, 32'h0);
    reg_write(REG_CTRL, 32'h1);

    // Probes on lanes 6 and 7: the down bucket substitutes its neighbour, the moving bucket
    for (int lane = 6; lane < 8; lane++) begin
      stream_key[lane] = key_for_bucket(lane == 7 ? PROBE_FIRST : PROBE_SECOND, lane == 7 ? 22 : 23);
      stream_group[lane] = lane == 7 ? 22 : 23;
      stream_start[lane] = cycle + 2;
      stream_stop[lane] = 64'h3FFFFFFFFFFFFFFF;
      stream_period[lane] = 1;
      lane_source[lane] = SOURCE_STREAM;
      probe_on[lane] = 1'b1;
      probe_member[lane] = -1;
    end
    rotation_member[0] = 130;
    rotation_member[1] = 131;
    rotation_member[2] = 140;
    rotation_member[3] = 141;
    rotation_load[0] = 100;
    rotation_load[1] = 10;
    rotation_load[2] = 100;
    rotation_load[3] = 10;
    sample_rotation = 1'b1;
    wait_cycles(20);
    reg_read(REG_MOVE_COUNT, counts_before);
    reg_write(REG_AVG_INTERVAL, 32'(FOLD_PERIOD));

    for (int trial = 0; trial < 5; trial++) begin
      int first_id;
      int second_id;
      int first_changes = probe_changes[7];
      int second_changes = probe_changes[6];
      longint first_write;
      longint second_write;
      longint stream_first = -1;
      longint limit = cycle + 3 * FOLD_PERIOD;
      bit first_moved;
      bit second_moved;
      first_id = change_open(1, CHANGE_MOVE, PROBE_FIRST + 1, 34'd131, 0, 0, 0);
      second_id = change_open(2, CHANGE_MOVE, PROBE_SECOND + 1, 34'd141, 0, 0, 0);
      change_start();

      // From the third fold on, look up the first bucket around its predicted LOCK
      if (trial >= 2) begin
        stream_first = previous_change + period_estimate - 3 + (trial - 3);
        for (int lane = 0; lane < 6; lane++) begin
          stream_key[lane] = key_for_bucket(PROBE_FIRST + 1, 20);
          stream_group[lane] = 20;
          stream_start[lane] = stream_first;
          stream_stop[lane] = stream_first + 24;
          stream_period[lane] = 1;
          lane_source[lane] = SOURCE_STREAM;
        end
      end

      while ((probe_changes[7] == first_changes || probe_changes[6] == second_changes) && cycle < limit)
        @(posedge clk);
      wait_cycles(30);
      do begin
        reg_read(REG_MOVE_COUNT, counts);
      end while (int'(counts[15:0]) + int'(counts[31:16]) < int'(counts_before[15:0]) + int'(counts_before[31:16]) + 2 &&
                 cycle < limit);
      first_moved = probe_changes[7] != first_changes;
      second_moved = probe_changes[6] != second_changes;
      first_write = probe_change[7];
      second_write = probe_change[6];
      if (!second_moved)
        fail($sformatf("fold %0d: the second group's move did not commit", trial));
      move_close(first_id, first_moved ? MOVE_COMMITTED : MOVE_VETOED);
      move_close(second_id, second_moved ? MOVE_COMMITTED : MOVE_VETOED);
      if (first_moved)
        change_apply(1);
      else
        change_drop(1);
      if (second_moved)
        change_apply(2);
      else
        change_drop(2);
      if (first_moved && second_moved) begin
        note($sformatf("fold %0d: first table write seen from sample %0d, second %0d cycles later%0s", trial,
                       first_write, second_write - first_write,
                       stream_first >= 0 ? $sformatf(", first bucket looked up from %0d", stream_first) : ""));
        if (second_write - first_write > gap_max)
          gap_max = second_write - first_write;
      end
      if (trial >= 2 && first_moved) begin
        committed_seen++;
        if (stream_first >= 0 && stream_first <= first_write - 1)
          late_seen++;
      end
      if (first_moved) begin
        if (previous_change != 0)
          period_estimate = int'(first_write - previous_change);
        previous_change = first_write;
      end
      counts_before = counts;
      for (int lane = 0; lane < 6; lane++)
        lane_source[lane] = SOURCE_RANDOM;

      // Put both groups back and clear the first bucket's activity before the next fold
      fill(PROBE_FIRST + 1, 7, 130, 2);
      fill(PROBE_SECOND + 1, 7, 140, 2);
      core(OP_EPOCH_CLR, 0);
      if (period_estimate == 0 && trial >= 1)
        fatal("no fold period could be measured");
    end
    reg_write(REG_AVG_INTERVAL, 32'h0);
    sample_rotation = 1'b0;
    note($sformatf("%0d of %0d folds committed with late lookups on the first bucket", late_seen, committed_seen));
    if (late_seen == 0)
      fail("no fold had late lookups on the first bucket of two back-to-back moves");
  endtask

  task automatic run_move();
    setup_tables();
    traffic(GROUP_A);
    wait_cycles(100);
    move_sweep();
  endtask

  // Only small groups here: a visit reads the whole range of every group the rebalancer knows
  localparam int GROUP_SMALL = 24;

  task automatic run_back_to_back();
    fill(0, 64, 0, 64);
    restore_live();
    descriptor(GROUP_SMALL, 0, 64, FALLBACK_MEMBER);
    traffic(GROUP_SMALL);
    wait_cycles(100);
    back_to_back();
  endtask

  // Epoch clear under full-rate traffic: buckets hit once each around the clear
  task automatic clear_walk();
    longint edge_fs = steady_pclk_edge(now_fs() + 80 * clk_period_fs);
    longint reference = clk_edges_at(edge_fs);
    longint walk_first = reference - 40;
    int low = 0;
    int high;
    int boundary;
    int result;
    for (int lane = 0; lane < LANES; lane++) begin
      walk_group[lane] = GROUP_ALL;
      walk_base[lane] = 256 * lane;
      walk_start[lane] = walk_first;
      walk_stop[lane] = walk_first + 220;
      lane_source[lane] = SOURCE_WALK;
    end
    wait_pclk_edge(edge_fs);
    core(OP_EPOCH_CLR, 0);
    note($sformatf("clear access from walk step %0d to %0d", reference - walk_first, op_end_cycle - walk_first));
    high = int'(op_end_cycle - walk_first) + 1;
    if (high > 200)
      fatal("the clear took longer than the walk");
    wait_until_cycle(walk_first + 232);
    for (int lane = 0; lane < LANES; lane++)
      activity_check(4 * lane + 1);

    // Search lane 0 for the first step whose hit survives the clear
    software_move(low, live_member_after(int'(m_table[low])), result);
    if (result != MOVE_COMMITTED)
      fail("a bucket hit 40 cycles before the clear vetoed its move");
    software_move(high, live_member_after(int'(m_table[high])), result);
    if (result != MOVE_VETOED)
      fail("a bucket hit after the clear ended did not veto its move");
    while (high - low > 1) begin
      int middle = (low + high) / 2;
      software_move(middle, live_member_after(int'(m_table[middle])), result);
      if (result == MOVE_VETOED)
        high = middle;
      else
        low = middle;
    end
    boundary = high;
    note($sformatf("hits from walk step %0d on survive the clear (access began at step %0d)", boundary,
                   reference - walk_first));
    if (boundary < int'(reference - walk_first) - CLEAR_MARGIN)
      fail($sformatf("a hit %0d cycles before the clear access counted after it", reference - walk_first - boundary));

    // The same edge in every lane, and the first hit after it on each lane's word
    for (int lane = 1; lane < LANES; lane++) begin
      int earlier = 256 * lane + boundary - 1;
      int later = 256 * lane + boundary;
      software_move(earlier, live_member_after(int'(m_table[earlier])), result);
      if (result != MOVE_COMMITTED)
        fail($sformatf("lane %0d: bucket %0d hit one cycle before the clear vetoed", lane, earlier));
      software_move(later, live_member_after(int'(m_table[later])), result);
      if (result != MOVE_VETOED)
        fail($sformatf("lane %0d: bucket %0d hit one cycle after the clear committed", lane, later));
    end
  endtask

  // A hit on another bucket of the moving bucket's activity word, swept across the cycle in
  // which the move reads that word, after a clear that erased the moving bucket's own hit
  task automatic clear_read_race(input int lane);
    int bucket = 2048 + 64 * (5 + lane) + 3;
    int neighbour = bucket + 20;
    int result;
    for (int offset = 4; offset <= 36; offset++) begin
      request_t request = '0;
      longint edge_fs;
      longint reference;
      int member = live_member_after(int'(m_table[bucket]));
      request.key = key_for_bucket(bucket, GROUP_B);
      request.group = 8'(GROUP_B);
      lane_script[lane].push_back(request);
      drain();
      wait_cycles(40);
      core(OP_EPOCH_CLR, 0);
      set_operands(bucket, 32'(member), 32'h0, 3'b011);
      edge_fs = steady_pclk_edge(now_fs() + 6 * clk_period_fs);
      reference = clk_edges_at(edge_fs);
      stream_key[lane] = key_for_bucket(neighbour, GROUP_B);
      stream_group[lane] = GROUP_B;
      stream_start[lane] = reference + offset;
      stream_stop[lane] = reference + offset;
      stream_period[lane] = 1;
      lane_source[lane] = SOURCE_STREAM;
      wait_pclk_edge(edge_fs);
      software_move(bucket, member, result);
      if (result != MOVE_COMMITTED)
        fail($sformatf("a hit on bucket %0d %0d cycles into the move vetoed the move of bucket %0d", neighbour,
                       offset, bucket));
      lane_source[lane] = SOURCE_RANDOM;
    end
  endtask

  // Every lane fills its own activity word one bucket a cycle after a clear
  task automatic activity_words();
    longint first;
    core(OP_EPOCH_CLR, 0);
    first = cycle + 4;
    for (int lane = 0; lane < LANES; lane++) begin
      walk_group[lane] = GROUP_ALL;
      walk_base[lane] = 64 * (20 + lane);
      walk_start[lane] = first;
      walk_stop[lane] = first + 63;
      lane_source[lane] = SOURCE_WALK;
    end
    wait_until_cycle(first + 64 + LATENCY + 2);
    for (int lane = 0; lane < LANES; lane++)
      activity_check(20 + lane);
  endtask

  // No LOCK in a gathering phase, which every clear and every EPOCH write starts
  task automatic gathering();
    localparam int EPOCH_LENGTH = 400;
    int periodic = 2048 + 600;
    int idle = 2048 + 700;
    int result;
    longint start;
    stream_key[7] = key_for_bucket(periodic, GROUP_B);
    stream_group[7] = GROUP_B;
    stream_start[7] = cycle + 2;
    stream_stop[7] = 64'h3FFFFFFFFFFFFFFF;
    stream_period[7] = EPOCH_LENGTH - 10;
    lane_source[7] = SOURCE_STREAM;
    wait_cycles(EPOCH_LENGTH);

    reg_write(REG_EPOCH, 32'(EPOCH_LENGTH));
    start = apb_begin_cycle;
    software_move(idle, live_member_after(int'(m_table[idle])), result);
    if (result != MOVE_COMMITTED)
      fail("a move on an idle bucket did not commit in the move phase");
    if (op_end_cycle - start < EPOCH_LENGTH)
      fail($sformatf("a move ended %0d cycles after the EPOCH write, inside the first gathering phase",
                     op_end_cycle - start));
    for (int round = 0; round < 6; round++) begin
      wait_cycles(random_below(2 * EPOCH_LENGTH));
      software_move(periodic, live_member_after(int'(m_table[periodic])), result);
      if (result != MOVE_VETOED)
        fail($sformatf("round %0d: a bucket hit every %0d cycles was moved", round, EPOCH_LENGTH - 10));
      software_move(idle, live_member_after(int'(m_table[idle])), result);
      if (result != MOVE_COMMITTED)
        fail($sformatf("round %0d: a move on an idle bucket did not commit", round));
    end
    core(OP_EPOCH_CLR, 0);
    start = clear_begin;
    software_move(idle, live_member_after(int'(m_table[idle])), result);
    if (result != MOVE_COMMITTED)
      fail("a move on an idle bucket did not commit after a software clear");
    if (op_end_cycle - start < EPOCH_LENGTH)
      fail($sformatf("a move ended %0d cycles after a software clear began", op_end_cycle - start));
    reg_write(REG_EPOCH, 32'h0);
    lane_source[7] = SOURCE_RANDOM;
    core(OP_EPOCH_CLR, 0);
    act_known = 1'b1;
  endtask

  task automatic run_epoch();
    setup_tables();
    traffic(GROUP_C);
    wait_cycles(100);
    clear_walk();
    activity_words();
    for (int lane = 0; lane < LANES; lane++)
      lane_source[lane] = SOURCE_RANDOM;
    clear_read_race(0);
    clear_read_race(1);
    gathering();
  endtask

  // Measure from a probe when a software move writes the table
  task automatic probe_setup(input int probe, input int group);
    core(OP_TABLE_WR, probe, 32'd6);
    descriptor(group, probe, 2, 6);
    stream_key[7] = key_for_bucket(probe, group);
    stream_group[7] = group;
    stream_start[7] = cycle + 2;
    stream_stop[7] = 64'h3FFFFFFFFFFFFFFF;
    stream_period[7] = 1;
    lane_source[7] = SOURCE_STREAM;
    probe_on[7] = 1'b1;
    probe_member[7] = -1;
    wait_cycles(20);
  endtask

  task automatic probe_calibrate(input int bucket, output int delay);
    int member = live_member_after(int'(m_table[bucket]));
    int changes;
    int result;
    longint edge_fs;
    longint reference;
    set_operands(bucket, 32'(member), 32'h0, 3'b011);
    edge_fs = steady_pclk_edge(now_fs() + 6 * clk_period_fs);
    reference = clk_edges_at(edge_fs);
    wait_pclk_edge(edge_fs);
    changes = probe_changes[7];
    software_move(bucket, member, result);
    wait_cycles(LATENCY + 3);
    if (result != MOVE_COMMITTED || probe_changes[7] == changes)
      fatal("the probe saw no table write");
    delay = int'(probe_change[7] - reference);
    note($sformatf("the probe sees the table write from %0d cycles after the access begins", delay));
  endtask

  // Lookups on a bucket after an interrupted move: every lane must agree
  task automatic agree_on_bucket(input int slot);
    int id = change_move[slot];
    int bucket = change_addr[slot];
    for (int lane = 0; lane < LANES; lane++)
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        request_t request = '0;
        request.key = key_for_bucket(bucket, GROUP_ALL);
        request.group = 8'(GROUP_ALL);
        lane_script[lane].push_back(request);
      end
    drain();
    if (mv_new[id] != 0 && mv_old[id] != 0)
      fail($sformatf("lanes disagree on bucket %0d after the reset: %0d new, %0d old", bucket, mv_new[id], mv_old[id]));
    note($sformatf("bucket %0d reads its %0s member in every lane", bucket, mv_new[id] != 0 ? "new" : "old"));
    move_close(id, mv_new[id] != 0 ? MOVE_COMMITTED : MOVE_VETOED);
    if (mv_new[id] != 0)
      change_apply(slot);
    else
      change_drop(slot);
  endtask

  task automatic lookup_everywhere(input int bucket);
    for (int lane = 0; lane < LANES; lane++)
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        request_t request = '0;
        request.key = key_for_bucket(bucket, GROUP_ALL);
        request.group = 8'(GROUP_ALL);
        lane_script[lane].push_back(request);
      end
    drain();
  endtask

  task automatic restore_live();
    logic [31:0] live0 = '0;
    logic [31:0] live1 = '0;
    for (int member = 0; member < 64; member++)
      if (member % 7 != 6) begin
        if (member < 32)
          live0[member] = 1'b1;
        else
          live1[member - 32] = 1'b1;
      end
    live_word(0, live0);
    live_word(1, live1);
    live_word(2, 32'(1) << (FALLBACK_MEMBER - 64));
  endtask

  bit fork_done;
  bit fork_error;
  longint fork_end_fs;

  // Refill group B's range with other members; a core reset will cut the fill short
  task automatic refill_in_background();
    fork_done = 1'b0;
    fork
      begin
        bit slave_error;
        core_op(OP_FILL, 2048, 32'd1024, 32'(1 | 63 << 8), slave_error);
        fork_error = slave_error;
        fork_end_fs = now_fs();
        fork_done = 1'b1;
      end
    join_none
  endtask

  // The part of a cut fill that it cannot have reached before the reset keeps its members,
  // so the fill did not run again after the reset; then restore the range
  task automatic refill_cut_check(input int reached);
    int checked = 0;
    change_drop(0);
    for (int position = reached + 8; position < 1024; position += 7) begin
      request_t request = '0;
      request.key = key_for_bucket(2048 + position, GROUP_B);
      request.group = 8'(GROUP_B);
      lane_script[checked % LANES].push_back(request);
      checked++;
    end
    if (checked < 8)
      fail($sformatf("the fill had reached up to %0d buckets before the reset, too many to check", reached));
    drain();
    note($sformatf("%0d buckets past the cut fill keep their members", checked));
    fill(2048, 1024, 0, 64);
  endtask

  task automatic move_in_background(input int bucket, input int member);
    fork_done = 1'b0;
    fork
      begin
        bit slave_error;
        core_op(OP_MOVE, bucket, 32'(member), 32'h0, slave_error);
        fork_error = slave_error;
        fork_end_fs = now_fs();
        fork_done = 1'b1;
      end
    join_none
  endtask

  task automatic wait_fork(input longint from_fs, input string what);
    longint limit = cycle + 3000;
    while (!fork_done && cycle < limit)
      @(posedge clk);
    if (!fork_done)
      fatal($sformatf("%0s never ended", what));
    if (!fork_error)
      fail($sformatf("%0s ended without apb_pslverr", what));
    if (fork_end_fs - from_fs > 12 * PCLK_PERIOD_FS)
      fail($sformatf("%0s ended %0.1f ns after the core reset", what, real'(fork_end_fs - from_fs) * 1.0e-6));
  endtask

  // First accesses after the core reset: rejected at once until the core is ready
  task automatic first_core_access();
    logic [31:0] unused;
    bit slave_error;
    int tries = 0;
    logic [31:0] state;
    do begin
      apb_transfer(1'b1, REG_TOLERANCE, 32'd9, unused, slave_error);
      if (slave_error && apb_waits != 0)
        fail($sformatf("a rejected access after the core reset waited %0d cycles", apb_waits));
      tries++;
      if (tries > 400)
        fatal("core registers stayed closed after the core reset");
    end while (slave_error);
    reg_read(REG_CORE_STATE, state);
    if (state[1:0] != 2'b10)
      fail($sformatf("CORE_STATE %h after a core access succeeded", state));
    note($sformatf("the first core access succeeded on try %0d", tries));
    reg_expect(REG_TOLERANCE, 32'd9);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_EPOCH, 32'h0);
    reg_expect(REG_AVG_INTERVAL, 32'h0);
    reg_expect(REG_MOVE_STATUS, 32'h0);
    reg_expect(REG_MOVE_COUNT, 32'h0);
  endtask

  task automatic run_core_reset();
    longint fall_fs;
    int delay;
    int bucket = 2048 + 301;
    int member;
    int reached;
    setup_tables();
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_TOLERANCE, 32'd7);
    reg_write(REG_AVG_INTERVAL, 32'd100000);
    traffic(GROUP_A);
    wait_cycles(200);

    // Mid-traffic, with a refill waiting in the core
    note("core reset under traffic with a fill waiting");
    refill_in_background();
    wait_cycles(500);
    #0.237;
    fall_fs = now_fs();
    reached = int'(cycle - apb_begin_cycle) + 1;
    core_reset_assert();
    wait_fork(fall_fs, "the fill access");
    change_drop(0);
    reg_reject(1'b1, REG_TOLERANCE, 32'd5);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CORE_STATE, 32'h1, 32'h3);
    #17.9;
    rst_n = 1'b1;
    first_core_access();
    wait_core_ready();
    restore_live();
    counter_bounds(3);
    activity_check(40);
    refill_cut_check(reached);
    wait_cycles(100);

    // Mid-move: around LOCK and before the table write, placed from a probe
    note("core reset in the middle of a move");
    probe_setup(bucket - 1, 22);
    probe_calibrate(bucket, delay);
    for (int early = 1; early <= 7; early += 3) begin
      longint edge_fs;
      longint reference;
      member = live_member_after(int'(m_table[bucket]));
      set_operands(bucket, 32'(member), 32'h0, 3'b011);
      edge_fs = steady_pclk_edge(now_fs() + 6 * clk_period_fs);
      reference = clk_edges_at(edge_fs);
      wait_pclk_edge(edge_fs);
      move_in_background(bucket, member);
      wait_until_cycle(reference + delay - early);
      #0.1;
      fall_fs = now_fs();
      core_reset_assert();
      wait_fork(fall_fs, "the move access");
      change_park(0, 1);
      #31.0;
      rst_n = 1'b1;
      wait_core_ready();
      reg_expect(REG_MOVE_STATUS, 32'h0);
      restore_live();
      note($sformatf("reset %0d cycles before the probe's first new result:", early));
      agree_on_bucket(1);
    end
    probe_on[7] = 1'b0;
    lane_source[7] = SOURCE_RANDOM;

    // A short pulse between two pclk edges while an access waits
    note("short core reset pulse during a waiting access");
    refill_in_background();
    wait_cycles(400);
    apb_align_passive();
    #0.5;
    fall_fs = now_fs();
    reached = int'(cycle - apb_begin_cycle) + 1;
    core_reset_assert();
    #4.0;
    rst_n = 1'b1;
    wait_fork(fall_fs, "the fill access");
    change_drop(0);
    wait_core_ready();
    restore_live();
    refill_cut_check(reached);
    wait_cycles(200);
    counter_bounds(0);

    scan_window();
  endtask

  // Shift leaves the SRAMs as they were: writes issued while scan_en is high are dropped, and
  // the tables and descriptors written before it survive the core reset that follows
  localparam int SCAN_GROUPS [4] = '{GROUP_B, GROUP_C, 200, 201};

  localparam int SCAN_WINDOW_CYCLES = 600;
  bit scan_writes_done;
  int scan_write_errors;
  bit chains_seen;

  function automatic int scan_group_bucket(input int index, input int lane);
    return 1024 * (2 + index % 2) + 64 * lane + 17 * index;
  endfunction

  task automatic rewrite_descriptor(input int group);
    logic [33:0] word = m_desc[group];
    core(OP_DESC_WR, group, word[31:0], 32'(word[33:32]));
  endtask

  task automatic scan_window_writes(input int buckets [4], input int members [4]);
    logic [31:0] unused;
    bit slave_error;
    for (int index = 0; index < 4; index++) begin
      apb_transfer(1'b1, REG_OP_ADDR, 32'(buckets[index]), unused, slave_error);
      scan_write_errors += int'(slave_error);
      apb_transfer(1'b1, REG_OP_DATA0, 32'(members[index]), unused, slave_error);
      scan_write_errors += int'(slave_error);
      apb_transfer(1'b1, REG_OP_CMD, 32'(OP_TABLE_WR), unused, slave_error);
      scan_write_errors += int'(slave_error);
    end
    foreach (SCAN_GROUPS[index]) begin
      logic [33:0] word = pack_descriptor(1024 * index + 512, 0, 0, 1'b0);
      apb_transfer(1'b1, REG_OP_ADDR, 32'(SCAN_GROUPS[index]), unused, slave_error);
      scan_write_errors += int'(slave_error);
      apb_transfer(1'b1, REG_OP_DATA0, word[31:0], unused, slave_error);
      scan_write_errors += int'(slave_error);
      apb_transfer(1'b1, REG_OP_DATA1, 32'(word[33:32]), unused, slave_error);
      scan_write_errors += int'(slave_error);
      apb_transfer(1'b1, REG_OP_CMD, 32'(OP_DESC_WR), unused, slave_error);
      scan_write_errors += int'(slave_error);
    end
    scan_writes_done = 1'b1;
  endtask

  task automatic scan_window();
    int buckets [4];
    int members [4];
    stop_traffic();
    descriptor(200, 2048, 1024, FALLBACK_MEMBER);
    descriptor(201, 3072, 1024, FALLBACK_MEMBER);

    // One bucket in each quarter of the table, with word numbers of every value mod 4
    for (int index = 0; index < 4; index++) begin
      buckets[index] = 8 * (128 * index + 37 + index) + 5;
      members[index] = live_member_after(int'(m_table[buckets[index]]));
    end

    // Shift random data in with the core held in reset, and look for scan chains. A netlist
    // with chains scrambles its registers here, so that any write enable not held off in
    // shift writes the SRAMs.
    note("scan shift window");
    @(negedge clk);
    core_reset_assert();
    judging = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    chains_seen = 1'b0;
    repeat (SCAN_WINDOW_CYCLES) begin
      @(negedge clk);
      scan_in = {$urandom, $urandom, $urandom, $urandom};
      if (scan_out !== '0)
        chains_seen = 1'b1;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // With no chains (the RTL, whose scan outputs stay low), send table and descriptor writes
    // while scan_en is high instead: they must be dropped.
    if (chains_seen) begin
      note("scan chains shifted for the window");
    end else begin
      #11.3;
      rst_n = 1'b1;
      wait_core_ready();
      @(negedge clk);
      test_mode = 1'b1;
      scan_en = 1'b1;
      scan_writes_done = 1'b0;
      scan_write_errors = 0;
      fork
        scan_window_writes(buckets, members);
      join_none
      for (int edge_count = 0; !scan_writes_done; edge_count++) begin
        @(negedge clk);
        if (edge_count > 20 * SCAN_WINDOW_CYCLES)
          fatal("the writes of the scan window did not end");
      end
      if (scan_write_errors != 0)
        fail($sformatf("%0d accesses of the scan window ended with apb_pslverr", scan_write_errors));
      note("no scan chain in the design, writes sent with scan_en high");
      wait_cycles(20);
      @(negedge clk);
      scan_en = 1'b0;
      test_mode = 1'b0;
      core_reset_assert();
    end

    // Reset both domains, as after a scan test, and write the live mask again. Results in
    // shift are scan data, so the lanes are judged again from the release on.
    presetn = 1'b0;
    #23.7;
    presetn = 1'b1;
    #11.3;
    rst_n = 1'b1;
    judging = 1'b1;
    wait_core_ready();
    restore_live();

    // In a netlist the scrambled registers may write the SRAMs between the end of shift and
    // the reset, so write again, with the values already held, what the lookups below read
    if (chains_seen) begin
      foreach (SCAN_GROUPS[index])
        rewrite_descriptor(SCAN_GROUPS[index]);
      rewrite_descriptor(GROUP_ALL);
      for (int index = 0; index < 4; index++) begin
        core(OP_TABLE_WR, buckets[index], 32'(m_table[buckets[index]]));
        for (int lane = 0; lane < LANES; lane++)
          core(OP_TABLE_WR, scan_group_bucket(index, lane), 32'(m_table[scan_group_bucket(index, lane)]));
      end
      note("tables and descriptors read below written again after shift");
    end

    // Every lane still sees the old members and descriptors
    for (int index = 0; index < 4; index++)
      lookup_everywhere(buckets[index]);
    foreach (SCAN_GROUPS[index])
      for (int lane = 0; lane < LANES; lane++) begin
        request_t request = '0;
        request.key = key_for_bucket(scan_group_bucket(index, lane), SCAN_GROUPS[index]);
        request.group = 8'(SCAN_GROUPS[index]);
        lane_script[lane].push_back(request);
      end
    drain();
    activity_check(buckets[0] / 64);
    note(chains_seen ? "lookups correct after shift, reset and the tables written again"
                     : "tables and descriptors unchanged by the writes during shift");
  endtask

  // Wait for a pclk edge without driving the bus
  task automatic apb_align_passive();
    @(posedge pclk);
  endtask

  task automatic run_apb_reset();
    int delay;
    int bucket = 2048 + 401;
    int member;
    logic [31:0] counts;
    logic [31:0] status;
    setup_tables();
    reg_write(REG_TOLERANCE, 32'd7);
    traffic(GROUP_A);
    wait_cycles(200);

    // Mid-traffic: lookups go on, every access is rejected at once
    note("APB reset under traffic");
    #0.313;
    presetn = 1'b0;
    op_cache_valid[0] = 1'b0;
    reg_reject(1'b1, REG_TOLERANCE, 32'h11);
    reg_reject(1'b0, REG_ID, 32'h0);
    reg_reject(1'b1, REG_OP_CMD, 32'd5);
    wait_cycles(100);

    // The access whose setup edge is the first of the release is still rejected
    apb_align_passive();
    fork
      begin
        #4.0;
        presetn = 1'b1;
      end
    join_none
    reg_reject(1'b1, REG_TOLERANCE, 32'h22);
    reg_expect(REG_TOLERANCE, 32'd7);
    reg_expect(REG_ID, ID_VALUE);
    counter_bounds(5);
    wait_cycles(100);

    // Mid-move: the core finishes the move it accepted, and only once
    note("APB reset in the middle of a move");
    probe_setup(bucket - 1, 22);
    probe_calibrate(bucket, delay);
    reg_read(REG_MOVE_COUNT, counts);
    member = live_member_after(int'(m_table[bucket]));
    begin
      longint edge_fs;
      longint reference;
      longint fall_fs;
      int id;
      set_operands(bucket, 32'(member), 32'h0, 3'b011);
      edge_fs = steady_pclk_edge(now_fs() + 6 * clk_period_fs);
      reference = clk_edges_at(edge_fs);
      wait_pclk_edge(edge_fs);
      move_in_background(bucket, member);
      wait_until_cycle(reference + delay - 1);
      id = last_move_id;
      #0.1;
      fall_fs = now_fs();
      presetn = 1'b0;
      op_cache_valid[0] = 1'b0;
      op_cache_valid[1] = 1'b0;
      wait_fork(fall_fs, "the move access");
      #23.0;
      presetn = 1'b1;
      repeat (3) @(posedge pclk);
      reg_read(REG_MOVE_STATUS, status);
      if (status[2:0] != 3'b001 || int'(status[19:8]) != bucket || int'(status[27:20]) != member)
        fail($sformatf("MOVE_STATUS %h after an APB reset in mid-move, expected the move committed", status));
      reg_expect(REG_MOVE_COUNT, counts + 32'd1);
      move_close(id, MOVE_COMMITTED);
      change_apply(0);
    end
    probe_on[7] = 1'b0;
    lane_source[7] = SOURCE_RANDOM;
    lookup_everywhere(bucket);

    // A fill accepted before the reset still completes
    note("APB reset during a waiting fill");
    fork_done = 1'b0;
    fork
      begin
        bit slave_error;
        core_op(OP_FILL, 2048, 32'd1024, 32'(10 | 5 << 8), slave_error);
        fork_error = slave_error;
        fork_end_fs = now_fs();
        fork_done = 1'b1;
      end
    join_none
    wait_cycles(300);
    #0.41;
    begin
      longint fall_fs = now_fs();
      presetn = 1'b0;
      for (int index = 0; index < 3; index++)
        op_cache_valid[index] = 1'b0;
      wait_fork(fall_fs, "the fill access");
    end
    #27.0;
    presetn = 1'b1;
    wait_cycles(1200);
    change_apply(0);
    check_range(GROUP_B);
  endtask

  // Runs from the move protocol models

  localparam int MODEL_GROUP = 1;
  localparam int MODEL_BUCKET = 'h100;
  localparam longint FOREVER = 64'h3FFFFFFFFFFFFFFF;

  task automatic model_stream(input int lane, input int bucket, input longint start, input longint stop,
                              input int period);
    stream_key[lane] = key_for_bucket(bucket, MODEL_GROUP);
    stream_group[lane] = MODEL_GROUP;
    stream_start[lane] = start;
    stream_stop[lane] = stop;
    stream_period[lane] = period;
    lane_source[lane] = SOURCE_STREAM;
  endtask

  task automatic model_lookup(input int lane, input int bucket);
    request_t request = '0;
    request.key = key_for_bucket(bucket, MODEL_GROUP);
    request.group = 8'(MODEL_GROUP);
    lane_script[lane].push_back(request);
  endtask

  // A flow whose lookups are at most EPOCH cycles apart vetoes every MOVE
  task automatic model_gathering();
    localparam int EPOCH_LENGTH = 64;
    descriptor(MODEL_GROUP, MODEL_BUCKET, 16, 0);
    fill(MODEL_BUCKET, 16, 1, 1);
    live_word(0, 32'b110);
    reg_write(REG_EPOCH, 32'(EPOCH_LENGTH));
    for (int part = 0; part < 2; part++) begin
      int lane = part == 0 ? 0 : 7;
      int period = part == 0 ? EPOCH_LENGTH : 47;
      logic [31:0] counts;
      int result;
      note($sformatf("gathering phase: a lookup every %0d cycles on lane %0d", period, lane));
      model_stream(lane, MODEL_BUCKET, cycle + 2, FOREVER, period);
      wait_cycles(2 * EPOCH_LENGTH + 10);
      reg_read(REG_MOVE_COUNT, counts);
      for (int access = 0; access < 40; access++) begin
        software_move(MODEL_BUCKET, 2, result);
        if (result != MOVE_VETOED)
          fail($sformatf("MOVE %0d of bucket %0d did not veto with lookups every %0d cycles", access, MODEL_BUCKET,
                         period));
      end
      reg_expect(REG_MOVE_COUNT, counts + 32'h0028_0000);
      lane_source[lane] = SOURCE_IDLE;
      wait_cycles(LATENCY + 3);
    end
    reg_write(REG_EPOCH, 32'h0);
  endtask

  // Lookups on bucket 0x100 from offset cycles after the OP_CMD write, on one lane once or on
  // every lane until the access ends, with an optional MOVE back at once. A MOVE to the down
  // member 3 makes the late lookups substitute.
  task automatic model_sweep(input bit every_lane, input bit move_back, input bit to_down = 1'b0);
    int committed = 0;
    int vetoed = 0;
    streams_to_op_end = every_lane;
    for (int offset = 0; offset <= 40; offset++) begin
      int old_member = int'(m_table[MODEL_BUCKET]);
      int member = old_member == 1 ? (to_down ? 3 : 2) : 1;
      int result;
      longint edge_fs;
      longint reference;
      core(OP_EPOCH_CLR, 0);
      set_operands(MODEL_BUCKET, 32'(member), 32'h0, 3'b011);
      edge_fs = steady_pclk_edge(now_fs() + 6 * clk_period_fs);
      reference = clk_edges_at(edge_fs);
      for (int lane = 0; lane < (every_lane ? LANES : 1); lane++)
        model_stream(lane, MODEL_BUCKET, reference + offset, every_lane ? FOREVER : reference + offset, 1);
      wait_pclk_edge(edge_fs);
      software_move(MODEL_BUCKET, member, result);
      if (result == MOVE_COMMITTED)
        committed++;
      else
        vetoed++;
      if (move_back) begin
        int back;
        software_move(MODEL_BUCKET, old_member, back);
      end
      wait_cycles(LATENCY + 3);
      for (int lane = 0; lane < LANES; lane++)
        lane_source[lane] = SOURCE_IDLE;
    end
    streams_to_op_end = 1'b0;
    note($sformatf("%0s: %0d moves committed and %0d vetoed", every_lane ? "late lookups" : "veto window edge",
                   committed, vetoed));
    if (committed == 0 || vetoed == 0)
      fail("the sweep of lookup offsets did not give both outcomes");
  endtask

  // Lookups that substitute onto the moving bucket see each member in turn, once
  task automatic model_substitution();
    int result;
    descriptor(MODEL_GROUP, MODEL_BUCKET, 8, 0);
    fill(MODEL_BUCKET, 8, 2, 1);
    core(OP_TABLE_WR, MODEL_BUCKET + 1, 32'd3);
    core(OP_TABLE_WR, MODEL_BUCKET + 2, 32'd1);
    live_word(0, 32'b110);
    core(OP_EPOCH_CLR, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      model_stream(lane, MODEL_BUCKET + 1, cycle + 2, FOREVER, 1);
      probe_on[lane] = 1'b1;
      probe_member[lane] = -1;
      probe_changes[lane] = 0;
    end
    wait_cycles(50 + LATENCY);
    software_move(MODEL_BUCKET + 2, 2, result);
    if (result != MOVE_COMMITTED)
      fail("a MOVE next to a substituted flow did not commit");
    wait_cycles(50);
    for (int lane = 0; lane < LANES; lane++)
      lane_source[lane] = SOURCE_IDLE;
    wait_cycles(LATENCY + 3);
    for (int lane = 0; lane < LANES; lane++) begin
      if (probe_changes[lane] != 2 || probe_member[lane] != 2)
        fail($sformatf("lane %0d changed member %0d times, ending with %0d", lane, probe_changes[lane] - 1,
                       probe_member[lane]));
      probe_on[lane] = 1'b0;
    end
  endtask

  // Members 1 over and 2 under from the samples, member 3 of zero weight
  task automatic model_rebalancer();
    live_word(0, 32'b1110);
    core(OP_WEIGHT_WR, 1, 32'd1);
    core(OP_WEIGHT_WR, 2, 32'd1);
    core(OP_WEIGHT_WR, 3, 32'd0);
    for (int slot = 0; slot < 4; slot++) begin
      rotation_member[slot] = slot % 2 == 0 ? 1 : 2;
      rotation_load[slot] = slot % 2 == 0 ? 4000 : 100;
    end
    sample_rotation = 1'b1;
    reg_write(REG_TOLERANCE, 32'd64);
  endtask

  // Each trial has one fold and so one visit of group 1, about 2,600 cycles after the fold
  // starts. Rounds are ended by CTRL[0] so that none runs on into the next trial.
  localparam int RACE_FOLD = 400;
  localparam int RACE_END = 4400;
  localparam int RACE_SCRATCH = 'h200;
  localparam int RACE_BEFORE = 0;
  localparam int RACE_STALE = 1;
  localparam int RACE_AFTER = 2;

  int race_offset [$];
  int race_outcome [$];
  int scratch_member = 1;

  // Software's event at offset cycles from the trial's start: a table write of bucket 0x100
  // to member 3, or a MOVE of bucket 0x101 to member 2
  task automatic race_trial(input bit software, input int offset, input int epoch, output int outcome);
    longint edge_fs;
    longint start;
    logic [31:0] status;
    int result;
    int first;
    int second;
    outcome = -1;
    fill(MODEL_BUCKET, software ? 2 : 12, 1, 1);
    scratch_member = 3 - scratch_member;
    software_move(RACE_SCRATCH, scratch_member, result);

    // one fold at the start
    edge_fs = steady_pclk_edge(now_fs() + 6 * clk_period_fs);
    wait_pclk_edge(edge_fs);
    start = clk_edges_at(edge_fs);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_EPOCH, 32'(epoch));
    reg_write(REG_AVG_INTERVAL, 32'(RACE_FOLD));
    wait_until_cycle(start + RACE_FOLD + 300);
    reg_write(REG_AVG_INTERVAL, 32'h0);

    // software's event
    wait_until_cycle(start + offset);
    if (software) begin
      move_unsettled = 1'b1;
      software_move(MODEL_BUCKET + 1, 2, result);
      move_unsettled = 1'b0;
    end else begin
      core(OP_TABLE_WR, MODEL_BUCKET, 32'd3);
    end
    wait_until_cycle(start + RACE_END);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_EPOCH, 32'h0);
    reg_read(REG_MOVE_STATUS, status);

    // members of both buckets
    model_lookup(0, MODEL_BUCKET);
    model_lookup(1, MODEL_BUCKET + 1);
    if (software)
      void'(change_open(1, CHANGE_MOVE, MODEL_BUCKET, 34'd2, 0, 0, 0));
    else
      void'(change_open(1, CHANGE_MOVE, MODEL_BUCKET + 1, 34'd2, 0, 0, 0));
    change_start();
    drain();
    first = last_member[0];
    second = last_member[1];
    if (status[3])
      fail($sformatf("offset %0d: a move is still in progress %0d cycles after the trial began", offset, RACE_END));

    if (!software) begin
      // A table write seen by the visit, a stale candidate, or a LOCK before the write. A write
      // taken just after the visit began may be seen by it and still make its candidate stale.
      if (first != 3)
        fail($sformatf("offset %0d: bucket %0d gives member %0d after its table write to 3", offset, MODEL_BUCKET,
                       first));
      if (status[2:0] == 3'b001 && int'(status[19:8]) == MODEL_BUCKET + 1)
        outcome = RACE_BEFORE;
      else if (status[2:0] == 3'b100 && int'(status[19:8]) <= MODEL_BUCKET + 1)
        outcome = RACE_STALE;
      else if (status[2:0] == 3'b001 && int'(status[19:8]) == MODEL_BUCKET)
        outcome = RACE_AFTER;
      if (outcome < 0 || int'(status[27:20]) != 2)
        fail($sformatf("offset %0d: MOVE_STATUS %h is not a move of bucket %0d or %0d to member 2", offset, status,
                       MODEL_BUCKET, MODEL_BUCKET + 1));
      if (outcome == RACE_BEFORE)
        change_apply(1);
      else
        change_drop(1);
    end else begin
      // the MOVE before the visit, a stale candidate, or the rebalancer's move first
      if (second != 2)
        fail($sformatf("offset %0d: the MOVE of bucket %0d did not commit", offset, MODEL_BUCKET + 1));
      if (status[2:0] == 3'b100 && int'(status[19:8]) == MODEL_BUCKET && int'(status[27:20]) == 2)
        outcome = RACE_STALE;
      else if (status[2:0] == 3'b001 && int'(status[19:8]) == MODEL_BUCKET + 1 && int'(status[27:20]) == 2)
        outcome = first == 1 ? RACE_BEFORE : RACE_AFTER;
      else if (status[2:0] == 3'b001 && int'(status[19:8]) == MODEL_BUCKET)
        fail($sformatf("offset %0d: the rebalancer moved member 1's last bucket after the software MOVE", offset));
      else
        fail($sformatf("offset %0d: MOVE_STATUS %h after the software MOVE", offset, status));
      move_close(change_move[2], second == 2 ? MOVE_COMMITTED : MOVE_VETOED);
      if (second == 2)
        change_apply(2);
      else
        change_drop(2);
      move_close(change_move[1], first == 2 ? MOVE_COMMITTED : MOVE_VETOED);
      if (first == 2)
        change_apply(1);
      else
        change_drop(1);
    end
    race_offset.push_back(offset);
    race_outcome.push_back(outcome);
  endtask

  // Find the first offset, to a pclk period, whose outcome reaches the given one
  task automatic race_search(input bit software, input int epoch, input int level, inout int low, inout int high);
    int outcome;
    while (high - low > 15) begin
      int middle = (low + high) / 2;
      race_trial(software, middle, epoch, outcome);
      if (outcome >= level)
        high = middle;
      else
        low = middle;
    end
  endtask

  // Sweep software's event across the visit: outcomes must never go back as the offset grows,
  // and the stale candidate must be met
  task automatic race_sweep(input bit software, input int epoch);
    int outcome;
    int low = RACE_FOLD + 400;
    int high = RACE_END - 300;
    int stale_low;
    int stale_high;
    int after_low;
    int after_high;
    race_offset.delete();
    race_outcome.delete();
    race_trial(software, low, epoch, outcome);
    if (outcome != RACE_BEFORE)
      fail($sformatf("at offset %0d the visit did not see software's event first", low));
    race_trial(software, high, epoch, outcome);
    if (outcome != RACE_AFTER)
      fail($sformatf("at offset %0d the visit's move did not come first", high));
    stale_low = low;
    stale_high = high;
    race_search(software, epoch, RACE_STALE, stale_low, stale_high);
    after_low = stale_high;
    after_high = high;
    race_search(software, epoch, RACE_AFTER, after_low, after_high);
    note($sformatf("%0s: stale from offset %0d, the visit's move first from %0d",
                   software ? "software MOVE" : "table write", stale_high, after_high));
    if (after_high <= stale_high + 15)
      fail("no offset made the candidate stale");
    foreach (race_offset[first])
      foreach (race_offset[second])
        if (race_offset[first] < race_offset[second] && race_outcome[first] > race_outcome[second])
          fail($sformatf("outcome %0d at offset %0d but %0d at offset %0d", race_outcome[first], race_offset[first],
                         race_outcome[second], race_offset[second]));
  endtask

  task automatic valid_bit();
    descriptor(MODEL_GROUP, MODEL_BUCKET, 16, 0);
    fill(MODEL_BUCKET + 12, 4, 2, 1);
    model_rebalancer();
    race_sweep(1'b0, 512);
    descriptor(MODEL_GROUP, MODEL_BUCKET, 3, 0);
    core(OP_TABLE_WR, MODEL_BUCKET + 2, 32'd2);
    race_sweep(1'b1, 128);
    reg_write(REG_EPOCH, 32'h0);
    sample_rotation = 1'b0;
  endtask

  // A WEIGHT_WR taken by the core just before a rebalancer move's LOCK, while the member state
  // port is busy with the band walk of a second fold. The move's decision reloads the copy bus
  // before the waiting request is served, and the weight must still be the one written.
  localparam int RACE_GROUP = 30;
  localparam int RACE_BASE = 'h700;
  localparam int RACE_INTERVAL = 4000;
  localparam int RACE_PHASE = 10000;

  task automatic weight_race();
    descriptor(1, 256, 0, 0);
    live_word(1, 32'h700);
    core(OP_WEIGHT_WR, 40, 32'd1);
    core(OP_WEIGHT_WR, 41, 32'd1);
    reg_write(REG_TOLERANCE, 32'd2);
    for (int shift = 4; shift < 16; shift++) begin
      longint edge_fs;
      longint start;
      logic [63:0] word;
      logic [31:0] moves_before;
      logic [31:0] moves_after;
      int weight = 100 + shift;

      // Source 40 holds four idle buckets, target 41 the other four
      note($sformatf("weight write race, move phase shifted by %0d cycles", shift));
      fill(RACE_BASE, 8, 40, 2);
      descriptor(RACE_GROUP, RACE_BASE, 8, 41);
      for (int count = 0; count < 2; count++) begin
        sample_queue.push_back('{member: 8'd40, load: 16'd5000, gap: 16'd0});
        sample_queue.push_back('{member: 8'd41, load: 16'd10, gap: 16'd0});
      end
      while (sample_queue.size() != 0 || sample_wait != 0)
        @(posedge clk);
      reg_read(REG_MOVE_COUNT, moves_before);
      set_operands(42, 32'(weight), 32'h0, 3'b011);

      // The first fold's visit holds its candidate through the gathering phase
      edge_fs = steady_pclk_edge(now_fs() + 6 * clk_period_fs);
      wait_pclk_edge(edge_fs);
      start = clk_edges_at(edge_fs);
      reg_write(REG_EPOCH, 32'(RACE_PHASE + shift));
      reg_write(REG_AVG_INTERVAL, 32'(RACE_INTERVAL));
      reg_write(REG_CTRL, 32'h1);

      // Write the weight in the last cycles of the gathering phase
      wait_until_cycle(start + RACE_PHASE + 10);
      core(OP_WEIGHT_WR, 42, 32'(weight));
      wait_cycles(400);
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_AVG_INTERVAL, 32'h0);
      reg_write(REG_EPOCH, 32'h0);
      member_read(42, word);
      if (word[31:24] !== 8'(weight))
        fail($sformatf("member 42 has weight %0d after a WEIGHT_WR of %0d", word[31:24], weight));

      // The race needs the rebalancer's move in this move phase
      reg_read(REG_MOVE_COUNT, moves_after);
      if (moves_after[15:0] != moves_before[15:0] + 16'd1)
        fail($sformatf("%0d moves committed in the race, expected one", moves_after[15:0] - moves_before[15:0]));
    end
    fill(RACE_BASE, 8, 40, 2);
  endtask

  task automatic run_protocol();
    model_gathering();
    model_sweep(1'b0, 1'b0);
    model_sweep(1'b1, 1'b0);
    model_sweep(1'b1, 1'b1);
    model_sweep(1'b1, 1'b0, 1'b1);
    model_substitution();
    valid_bit();
  endtask

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      change_active[slot] = 1'b0;
      change_armed[slot] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_source[lane] = SOURCE_IDLE;
      lane_tag[lane] = '0;
      lane_driven[lane] = '0;
      probe_on[lane] = 1'b0;
      probe_changes[lane] = 0;
      lane_lookups[lane] = 0;
      lane_subst[lane] = 0;
    end
    for (int slice = 0; slice < 4; slice++)
      slice_results[slice] = 0;
    for (int index = 0; index < 3; index++)
      op_cache_valid[index] = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "lookup";
    if (!$value$plusargs("seed=%d", rng_state))
      rng_state = 32'd20261221;
    rng_state = rng_state ^ 32'h9E3779B9;
    if (rng_state == 0)
      rng_state = 32'd1;
    begin
      string pinned;
      if ($value$plusargs("revision=%s", pinned))
        revision = pinned == "final" ? REV_FINAL : REV_BASE;
    end
    build_hash_tables();
    for (int trial = 0; trial < 4; trial++) begin
      automatic logic [319:0] key = random_key();
      if (crc(key) !== crc_bits(key) || crc(key_for_hash(32'(trial) * 32'h01234567, key[287:0])) !==
          32'(trial) * 32'h01234567)
        $fatal(1, "testbench hash tables are wrong");
    end
    $display("[%0s] clk period %0.4f ns, seed %0d", test_name, period_ns, rng_state);
    power_on();
    case (test_name)
      "lookup": run_lookup();
      "average": begin
        run_script("average");
        weight_race();
      end
      "rebalance": run_script("rebalance");
      "stale": run_script("stale");
      "rank": run_script("rank");
      "workload": run_workload();
      "move": run_move();
      "back_to_back": run_back_to_back();
      "epoch": run_epoch();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "protocol": run_protocol();
      default: fatal($sformatf("no run named %0s", test_name));
    endcase
    stop_traffic();
    finish_run();
  end

endmodule
