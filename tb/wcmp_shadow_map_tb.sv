// Shadow map testbench
module wcmp_shadow_map_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import wcmp_pkg::*;

  localparam int WORDS = 512;
  localparam int HISTORY = 16;
  localparam int RANDOM_CYCLES = 30000;
  localparam int SETTLE_LIMIT = 64;
  localparam int WATCHDOG_NS = 200000;
  localparam int HOT_WORDS = 8;
  localparam logic [8:0] HOT [HOT_WORDS] = '{9'd0, 9'd1, 9'd127, 9'd255, 9'd256, 9'd257, 9'd400, 9'd511};

  // Cases that a run must reach
  localparam int IDLE_SAME = 0;
  localparam int SAME_WORD = 1;
  localparam int OTHER_WORD = 2;
  localparam int IN_BURST = 3;
  localparam int IN_FLUSH = 4;
  localparam int AFTER_TAKEN = 5;
  localparam int BYTE_FIRST = 6;
  localparam int BYTE_LAST = 7;
  localparam int LOW_MACRO = 8;
  localparam int HIGH_MACRO = 9;
  localparam int CLOSE_FLUSH = 10;
  localparam int WAITED = 11;
  localparam int CASES = 12;

  // Ports
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic write_valid = 1'b0;
  logic [BUCKET_W-1:0] write_bucket = '0;
  logic [MEMBER_W-1:0] write_member = '0;
  logic read_request = 1'b0;
  logic [8:0] read_word = '0;
  logic read_valid;
  logic [63:0] read_data;

  wcmp_shadow_map dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_bucket (write_bucket),
    .write_member (write_member),
    .read_request (read_request),
    .read_word    (read_word),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  always #0.5 clk = !clk;

  // Run state
  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int writes = 0;
  int flushes = 0;
  int unsigned rng_state = 32'd1;
  bit wrong_expect = 1'b0;
  bit wrong_given = 1'b0;
  bit finished = 1'b0;
  int seen [CASES];
  string case_name [CASES];

  // Reference word memory, and the byte mask of each word's latest flush
  logic [63:0] memory [WORDS];
  logic [7:0] last_mask [WORDS];

  // Input rule: the word gathered and the cycle of the last handoff
  bit gathering = 1'b0;
  logic [8:0] gathered_word = '0;
  logic [7:0] gathered_mask = '0;
  bit gathered_waited = 1'b0;
  logic [8:0] flushed_word = '0;
  int handoff_cycle = -100;
  int last_write_cycle = -100;
  bit written [HISTORY];

  // The read in flight, with its word's value and last flush mask after each cycle
  bit reading = 1'b0;
  logic [8:0] reading_word = '0;
  int request_cycle = 0;
  bit read_case [CASES];
  logic [63:0] word_after [HISTORY];
  logic [7:0] mask_after [HISTORY];

  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR [shadow] cycle %0d: %0s", cycle, message);
    if (errors == 20)
      $display("ERROR [shadow] further errors are counted only");
  endfunction

  function automatic void note(string message);
    $display("[shadow] cycle %0d: %0s", cycle, message);
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    $display("[shadow] %0d cycles, %0d writes, %0d flushes, %0d reads checked", cycle, writes, flushes, checks);
    for (int index = 0; index < CASES; index++)
      $display("[shadow]   %6d  %0s", seen[index], case_name[index]);
    if (checks == 0)
      fail("no read was checked");
    for (int index = 0; index < CASES; index++)
      if (seen[index] == 0)
        fail($sformatf("no case of %0s", case_name[index]));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("[shadow] %0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "shadow map testbench failed with %0d errors", errors);
    end
  endtask

  initial begin
    #(WATCHDOG_NS * 1ns);
    if (!finished) begin
      fail($sformatf("watchdog after %0d ns", WATCHDOG_NS));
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

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [8:0] some_word();
    return below(4) == 0 ? 9'(random32()) : HOT[below(HOT_WORDS)];
  endfunction

  function automatic logic [7:0] some_member();
    return 8'(random32());
  endfunction

  // Input rule and map state as seen from the ports

  function automatic bit flush_running();
    return cycle - handoff_cycle <= 2;
  endfunction

  function automatic bit allowed(logic [8:0] word);
    return !(gathering && word != gathered_word && flush_running());
  endfunction

  function automatic bit map_idle();
    return !gathering && !flush_running();
  endfunction

  // Reads

  function automatic void ask(logic [8:0] word);
    if (reading)
      $fatal(1, "testbench asks for word %0d while a read is in flight", word);
    reading = 1'b1;
    reading_word = word;
    request_cycle = cycle;
    for (int index = 0; index < CASES; index++)
      read_case[index] = 1'b0;
  endfunction

  // Answer taken three cycles before read_valid, so it must show every write up to that cycle
  function automatic void check_answer();
    int taken = cycle - 3;
    logic [63:0] expected;
    if (!reading) begin
      fail("read_valid with no read asked for");
      return;
    end
    if (taken < request_cycle) begin
      fail($sformatf("read_valid for word %0d asked for at cycle %0d comes too early", reading_word, request_cycle));
      return;
    end
    expected = word_after[taken % HISTORY];
    if (wrong_expect && !wrong_given) begin
      expected[0] = !expected[0];
      wrong_given = 1'b1;
      note($sformatf("expecting bit 0 of word %0d inverted (+wrong_expect)", reading_word));
    end
    checks++;
    if (read_data !== expected)
      fail($sformatf("word %0d read as %h, expected %h, asked for at cycle %0d", reading_word, read_data, expected,
                     request_cycle));
    for (int back = 0; back <= 3 && taken - back >= 0; back++) begin
      if (written[(taken - back) % HISTORY]) begin
        fail($sformatf("read of word %0d taken at cycle %0d, %0d cycles after a write", reading_word, taken, back));
        break;
      end
    end

    // count the cases this read checked
    read_case[AFTER_TAKEN] = memory[reading_word] !== word_after[taken % HISTORY];
    read_case[BYTE_FIRST] = mask_after[taken % HISTORY] == 8'h01;
    read_case[BYTE_LAST] = mask_after[taken % HISTORY] == 8'h80;
    read_case[LOW_MACRO] = !reading_word[8];
    read_case[HIGH_MACRO] = reading_word[8];
    for (int index = 0; index < CASES; index++)
      seen[index] += int'(read_case[index]);
  endfunction

  // One cycle: check this cycle's answer, drive the inputs, then follow them in the model
  task automatic tick(bit write = 1'b0, logic [BUCKET_W-1:0] bucket = '0, logic [MEMBER_W-1:0] member = '0);
    logic [8:0] word = bucket[11:3];
    bit same = write && gathering && word == gathered_word;
    bit handoff = gathering && !same && !flush_running();
    bit answered = 1'b0;

    // check the answer, or that it is not late
    if (read_valid === 1'b1) begin
      check_answer();
      answered = 1'b1;
    end else if (read_valid !== 1'b0) begin
      fail("read_valid is unknown");
    end else if (reading && cycle > (request_cycle > last_write_cycle + 6 ? request_cycle : last_write_cycle + 6) + 3) begin
      fail($sformatf("no answer to the read of word %0d asked for at cycle %0d, last write at cycle %0d",
                     reading_word, request_cycle, last_write_cycle));
      finish_run();
    end

    // classify a read asked for in this cycle
    if (reading && request_cycle == cycle) begin
      read_case[IDLE_SAME] = write && word == reading_word && map_idle();
      read_case[SAME_WORD] = write && word == reading_word;
      read_case[OTHER_WORD] = write && word != reading_word;
      read_case[IN_BURST] = same && word == reading_word;
      read_case[IN_FLUSH] = flush_running() && flushed_word == reading_word;
    end

    if (write && !allowed(word))
      $fatal(1, "testbench breaks the input rule: word %0d during the flush of word %0d at cycle %0d", word,
             flushed_word, cycle);

    // drive this cycle's inputs
    write_valid = write;
    write_bucket = bucket;
    write_member = member;
    read_request = reading;
    read_word = reading_word;

    // follow the handoff and the write
    if (handoff) begin
      seen[CLOSE_FLUSH] += int'(write && cycle - handoff_cycle == 3);
      seen[WAITED] += int'(gathered_waited);
      handoff_cycle = cycle;
      flushed_word = gathered_word;
      last_mask[gathered_word] = gathered_mask;
      flushes++;
    end
    if (write) begin
      memory[word][8*bucket[2:0] +: 8] = member;
      if (same) begin
        gathered_mask[bucket[2:0]] = 1'b1;
      end else begin
        gathered_word = word;
        gathered_mask = 8'd1 << bucket[2:0];
        gathered_waited = 1'b0;
      end
      gathering = 1'b1;
      last_write_cycle = cycle;
      writes++;
    end else if (handoff) begin
      gathering = 1'b0;
    end else if (gathering) begin
      gathered_waited = 1'b1;
    end
    written[cycle % HISTORY] = write;
    word_after[cycle % HISTORY] = memory[reading_word];
    mask_after[cycle % HISTORY] = last_mask[reading_word];
    if (answered)
      reading = 1'b0;

    @(negedge clk);
    cycle++;
  endtask

  task automatic write_one(logic [BUCKET_W-1:0] bucket);
    tick(1'b1, bucket, some_member());
  endtask

  task automatic quiet(int cycles);
    repeat (cycles) tick();
  endtask

  // Run without writes until the read in flight is answered and no word waits or flushes
  task automatic settle();
    int limit = cycle + SETTLE_LIMIT;
    while (reading || !map_idle()) begin
      if (cycle > limit) begin
        fail($sformatf("the map is still busy %0d cycles after the last write", SETTLE_LIMIT));
        finish_run();
      end
      tick();
    end
  endtask

  task automatic read_back(logic [8:0] word);
    ask(word);
    settle();
  endtask

  task automatic read_all();
    for (int word = 0; word < WORDS; word++)
      read_back(9'(word));
  endtask

  // Directed parts

  task automatic fill_all();
    note("fill every bucket in order, then read every word");
    for (int bucket = 0; bucket < 4096; bucket++)
      write_one(12'(bucket));
    settle();
    read_all();
  endtask

  task automatic read_with_write();
    logic [8:0] words [6] = '{9'd0, 9'd1, 9'd255, 9'd256, 9'd257, 9'd511};
    note("reads asked for in the cycle of a write to an idle map, to the same word and to another");
    foreach (words[index]) begin
      for (int position = 0; position < 8; position += 7) begin
        settle();
        ask(words[index]);
        write_one({words[index], 3'(position)});
        settle();
      end
      settle();
      ask(words[index] ^ 9'h100);
      write_one({words[index], 3'(below(8))});
      settle();
      ask(words[index] ^ 9'h001);
      write_one({words[index], 3'(below(8))});
      settle();
    end
  endtask

  task automatic read_in_burst();
    logic [8:0] words [3] = '{9'd40, 9'd300, 9'd511};
    note("reads asked for during a burst to their word");
    foreach (words[index]) begin
      settle();
      for (int position = 7; position >= 0; position--) begin
        if (position == 5)
          ask(words[index]);
        write_one({words[index], 3'(position)});
      end
      settle();
    end
  endtask

  task automatic read_across_flush();
    logic [8:0] words [4] = '{9'd2, 9'd200, 9'd258, 9'd509};
    note("reads across a flush, and writes after a read is taken");
    foreach (words[index]) begin
      // ask while the word's flush runs, in its first and in its second cycle
      for (int delay = 1; delay <= 2; delay++) begin
        settle();
        repeat (3) write_one({words[index], 3'(below(8))});
        quiet(delay);
        ask(words[index]);
        settle();
      end

      // write the word in each cycle between the read's take and its answer
      for (int delay = 1; delay <= 3; delay++) begin
        settle();
        ask(words[index]);
        quiet(delay);
        write_one({words[index], 3'(below(8))});
        settle();
        read_back(words[index]);
      end
    end
  endtask

  task automatic read_word_edge();
    logic [8:0] words [3] = '{9'd100, 9'd255, 9'd511};
    note("bursts across a word edge that end on the next word's first byte");
    foreach (words[index]) begin
      settle();
      for (int position = 0; position < 9; position++)
        write_one({words[index], 3'd0} + 12'(position));
      ask(words[index] + 9'd1);
      settle();
      read_back(words[index]);
    end
  endtask

  task automatic close_bursts();
    logic [8:0] chain [8];
    note("bursts as close together as the input rule allows");
    for (int length = 1; length <= 3; length++) begin
      settle();
      foreach (chain[index]) begin
        chain[index] = some_word() ^ 9'(index);
        while (!allowed(chain[index]))
          tick();
        repeat (length) write_one({chain[index], 3'(below(8))});
      end
      settle();
      foreach (chain[index])
        read_back(chain[index]);
    end
  endtask

  task automatic byte_masks();
    logic [8:0] words [4] = '{9'd3, 9'd254, 9'd259, 9'd510};
    note("byte masks at both word edges, repeated and scattered bytes");
    foreach (words[index]) begin
      settle();
      write_one({words[index], 3'd0});
      read_back(words[index]);
      write_one({words[index], 3'd7});
      read_back(words[index]);
      write_one({words[index], 3'd0});
      write_one({words[index], 3'd7});
      read_back(words[index]);
      repeat (3) write_one({words[index], 3'd4});
      read_back(words[index]);
      write_one({words[index], 3'd6});
      write_one({words[index], 3'd1});
      write_one({words[index], 3'd6});
      read_back(words[index]);
    end
  endtask

  task automatic alternate_macros();
    note("reads alternating between the macros");
    for (int index = 0; index < 16; index++)
      read_back(index % 2 == 0 ? 9'(index) : 9'(511 - index));
  endtask

  // Random part: bursts of random length to hot and random words, gaps, and reads

  task automatic random_traffic(int cycles);
    int stop = cycle + cycles;
    int next_report = cycle + 10000;
    logic [8:0] burst_word = '0;
    int burst_left = 0;
    int gap_left = 0;
    note($sformatf("random traffic for %0d cycles", cycles));
    while (cycle < stop) begin
      bit write = 1'b0;
      logic [8:0] word;

      // choose this cycle's write
      if (gap_left > 0) begin
        gap_left--;
      end else if (burst_left == 0) begin
        burst_word = some_word();
        burst_left = 1 + below(10);
      end
      if (gap_left == 0 && burst_left > 0) begin
        if (allowed(burst_word)) begin
          write = 1'b1;
          burst_left--;
          if (burst_left == 0)
            gap_left = below(3) == 0 ? 0 : below(8);
        end else if (below(2) == 0) begin
          burst_word = gathered_word;
          write = 1'b1;
        end
      end
      word = burst_word;

      // ask for a read, often of the word written in this cycle
      if (!reading && below(5) == 0) begin
        case (below(4))
          0: ask(write ? word : some_word());
          1: ask(gathering ? gathered_word : flushed_word);
          2: ask(some_word() ^ 9'h100);
          default: ask(some_word());
        endcase
      end

      tick(write, {word, 3'(below(8))}, some_member());
      if (cycle >= next_report) begin
        note($sformatf("%0d writes, %0d flushes, %0d reads checked, %0d errors", writes, flushes, checks, errors));
        next_report += 10000;
      end
    end
    settle();
  endtask

  initial begin
    case_name[IDLE_SAME] = "reads asked for with the first write to an idle map, same word";
    case_name[SAME_WORD] = "reads asked for in the cycle of a write to their word";
    case_name[OTHER_WORD] = "reads asked for in the cycle of a write to another word";
    case_name[IN_BURST] = "reads asked for during a burst to their word";
    case_name[IN_FLUSH] = "reads asked for during their word's flush";
    case_name[AFTER_TAKEN] = "reads whose word was written after they were taken";
    case_name[BYTE_FIRST] = "reads of a word last flushed with byte 0 alone";
    case_name[BYTE_LAST] = "reads of a word last flushed with byte 7 alone";
    case_name[LOW_MACRO] = "reads of the low macro";
    case_name[HIGH_MACRO] = "reads of the high macro";
    case_name[CLOSE_FLUSH] = "flushes three cycles after the one before, with a write";
    case_name[WAITED] = "words that waited behind a flush";
    for (int index = 0; index < CASES; index++)
      seen[index] = 0;
    for (int index = 0; index < HISTORY; index++)
      written[index] = 1'b0;
    for (int word = 0; word < WORDS; word++)
      last_mask[word] = '0;

    if ($value$plusargs("seed=%d", rng_state))
      rng_state = rng_state == 0 ? 1 : rng_state;
    wrong_expect = $test$plusargs("wrong_expect");
    $display("[shadow] seed %0d%0s", rng_state, wrong_expect ? ", one expected value wrong" : "");

    // reset
    repeat (4) @(negedge clk);
    rst = 1'b0;

    fill_all();
    read_with_write();
    read_in_burst();
    read_across_flush();
    read_word_edge();
    close_bursts();
    byte_masks();
    alternate_macros();
    random_traffic(RANDOM_CYCLES);
    note("read every word");
    read_all();
    finish_run();
  end

endmodule
