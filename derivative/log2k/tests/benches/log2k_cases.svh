  // cases of the derivative's 2,048-word log, read into the derived copy of cases_tb

  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_VIOLATIONS = 16'h040;
  localparam logic [31:0] DERIVATIVE_ID = 32'h4852_4132;
  localparam int TBL_TRACKER_A = 0;
  localparam int LOG_WORDS = 2048;
  localparam int LOG_MACRO = 12;
  localparam logic [1:0] ST_REFUSED = 2'b10;

  // filled by the RTL probes, bound in only for the cases that need them
  int rtl_probes = 0;
  int clear_end_edge = -1;
  int access_edge = -1;

  // tables
  function automatic logic [31:0] table_address(int id, int index);
    return {13'd0, 3'(index >> 8), 5'd0, 3'(id), 8'(index)};
  endfunction

  task automatic table_write(int id, int index, logic [63:0] word);
    reg_write(REG_TABLE_ADDR, table_address(id, index));
    reg_write(REG_TABLE_WDATA_LO, word[31:0]);
    reg_write(REG_TABLE_WDATA_HI, word[63:32]);
    reg_write(REG_TABLE_CMD, 32'h1);
  endtask

  task automatic table_read(int id, int index, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_TABLE_ADDR, table_address(id, index));
    reg_write(REG_TABLE_CMD, 32'h0);
    reg_read(REG_TABLE_RDATA_LO, low);
    reg_read(REG_TABLE_RDATA_HI, high);
    word = {high, low};
  endtask

  // a packet whose refusal is an outcome, not a failure
  task automatic ring_try(logic [1:0] op, logic [15:0] address, logic [31:0] data, output logic [1:0] status,
                          output logic [31:0] result);
    logic [57:0] head;
    logic [67:0] bits;
    head = {data, address, op, 8'h00};
    bits = {2'b00, crc8(head), head};
    @(posedge ring_clk);
    fork
      begin
        for (int i = 0; i < 68; i++) begin
          #2.0;
          ring_in_frame = 1'b1;
          ring_in = bits[i];
          @(posedge ring_clk);
        end
        #2.0;
        ring_in_frame = 1'b0;
        ring_in = 1'b0;
      end
      ring_receive();
    join
    result = reply[57:26];
    status = reply[67:66];
    if (reply_bits != 68 || reply[7:0] !== 8'hFF || crc8(reply[57:0]) !== reply[65:58]) begin
      status = 2'bxx;
      fail($sformatf("ring access to 0x%03h came back damaged in %0d bits", address, reply_bits));
    end
  endtask

  // violations: tasks 16 to 23 watched in slots 0 to 7 with a response bound of one tick, one task a core
  logic [31:0] now_ts;
  int violations_sent;
  logic [63:0] log_want [LOG_WORDS];
  logic violations_flowing;

  task automatic watch_tasks();
    for (int c = 0; c < 8; c++) begin
      reg_write(REG_MONITOR + 16'(4 * c), {23'd0, 1'b1, 8'(16 + c)});
      table_write(TBL_BOUNDS, c, 64'd1);
    end
  endtask

  task automatic sync_all();
    for (int c = 0; c < 8; c++)
      send(c, 0, EV_SYNC, now_ts + 32'(c));
    now_ts += 8;
  endtask

  task automatic start_violations();
    watch_tasks();
    now_ts = 32'h0010_0000;
    violations_sent = 0;
    foreach (log_want[i])
      log_want[i] = 64'd0;
    sync_all();
  endtask

  // The finish comes 3 ticks after the activation, and its word is {finish, task, 0, 1, 3}. The cores
  // take turns, so a finish leaves the merge once every other core has sent something newer.
  task automatic violate();
    int core;
    logic [31:0] finish;
    core = violations_sent % 8;
    finish = now_ts + 3;
    send(core, 16 + core, EV_ACTIVATE, now_ts);
    send(core, 16 + core, EV_START, now_ts + 1);
    send(core, 16 + core, EV_FINISH, finish);
    log_want[violations_sent % LOG_WORDS] = {finish, 8'(16 + core), 1'b0, 1'b1, 22'd3};
    violations_sent++;
    now_ts += 4;
    while (beats.size() > 12)
      @(posedge trace_clk);
  endtask

  task automatic flow_violations();
    violations_flowing = 1'b1;
    while (violations_flowing)
      violate();
  endtask

  // a sync on every core releases the last finishes
  task automatic settle_violations(string what);
    logic [31:0] count;
    sync_all();
    wait_beats();
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_VIOLATIONS, count);
      if (count == violations_sent)
        break;
      #1000.0;
    end
    expect_value({"VIOLATIONS ", what}, count, violations_sent);
  endtask

  function automatic logic [31:0] pointer_want();
    return {20'd0, violations_sent >= LOG_WORDS, 11'(violations_sent % LOG_WORDS)};
  endfunction

  // every word at the project's log model, where it stands in the run
  task automatic log_model_expect(string what);
    int wrong;
    if (log_store::models == 0) begin
      $display("log model not in this run, %s left to the ring reads", what);
      return;
    end
    wrong = 0;
    foreach (log_want[i])
      if (log_store::words[i] !== log_want[i]) begin
        if (wrong < 4)
          fail($sformatf("%s: log word %0d holds 0x%016h, expected 0x%016h", what, i, log_store::words[i], log_want[i]));
        wrong++;
      end
    checks++;
    if (wrong > 4)
      fail($sformatf("%s: %0d log words differ in all", what, wrong));
    $display("log model %s: %0d of %0d words differ", what, wrong, LOG_WORDS);
  endtask

  // the log past 2,048 violations, read back through TABLE_ADDR bits 18:16
  task automatic case_log_wrap();
    int indices [$];
    power_up();
    reg_expect("ID", REG_ID, DERIVATIVE_ID);
    start_violations();

    // past the base's 256 words, where word 256 is new and word 0 keeps the first violation
    repeat (257)
      violate();
    settle_violations("after 257 violations");
    reg_expect("LOG_POINTER after 257 violations", REG_LOG_POINTER, pointer_want());
    log_word_expect("log word 0 after 257 violations", 0, log_want[0]);
    log_word_expect("log word 256 after 257 violations", 256, log_want[256]);
    log_word_expect("log word 257 after 257 violations", 257, 64'd0);

    repeat (2047 - 257)
      violate();
    settle_violations("after 2047 violations");
    reg_expect("LOG_POINTER after 2047 violations", REG_LOG_POINTER, pointer_want());
    log_word_expect("log word 2046 after 2047 violations", 2046, log_want[2046]);
    log_word_expect("log word 2047 after 2047 violations", 2047, 64'd0);

    violate();
    settle_violations("after 2048 violations");
    reg_expect("LOG_POINTER after 2048 violations", REG_LOG_POINTER, pointer_want());
    log_word_expect("log word 0 after 2048 violations", 0, log_want[0]);

    // the oldest words overwritten
    repeat (5)
      violate();
    settle_violations("after 2053 violations");
    reg_expect("LOG_POINTER after 2053 violations", REG_LOG_POINTER, pointer_want());
    indices = '{0, 1, 4, 5, 6, 255, 256, 511, 512, 767, 768, 1023, 1024, 1279, 1280, 1535, 1536, 1791, 1792, 2046, 2047};
    for (int i = 0; i < 12; i++)
      indices.push_back($urandom_range(0, LOG_WORDS - 1));
    foreach (indices[i])
      log_word_expect($sformatf("log word %0d after 2053 violations", indices[i]), indices[i], log_want[indices[i]]);
    log_model_expect("after 2053 violations");
    $display("log wrap: %0d violations, LOG_POINTER 0x%03h, word 0 holds violation 2048 and word 5 violation 5",
             violations_sent, pointer_want());

    // the flag holds until a core reset, which clears the log
    core_reset();
    reg_expect("LOG_POINTER after a core reset", REG_LOG_POINTER, 0);
    foreach (log_want[i])
      log_want[i] = 64'd0;
    log_word_expect("log word 0 after a core reset", 0, 64'd0);
    log_word_expect("log word 2047 after a core reset", 2047, 64'd0);
    log_model_expect("after a core reset");
  endtask

  // the latest functional access to a log word at the pins after an edge, or -1
  function automatic int access_edge_of(int index, logic write, logic [63:0] data, logic any_data, int from);
    for (int i = log_pins::accesses.size() - 1; i >= 0 && log_pins::accesses[i].edge_index > from; i--)
      if (log_pins::accesses[i].address == index && log_pins::accesses[i].write == write
          && (any_data || log_pins::accesses[i].data === data))
        return log_pins::accesses[i].edge_index;
    return -1;
  endfunction

  // One violation of task 16 and one table access of the word that it writes. The finish leaves the host
  // a number of trace_clk cycles after the access packet starts. The distance is the access's edge at the
  // log's pins less the violation's, so +2 and -2 are the slots just after and just before the write.
  int slot_trials;

  task automatic slot_trial(logic write, int lag, output int distance);
    logic [31:0] pointer;
    logic [31:0] ignored;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] old_word;
    logic [63:0] ring_word;
    logic [63:0] violation_word;
    logic [63:0] word;
    int index;
    int from;
    int violation_edge;
    int ring_edge;
    string kind;

    slot_trials++;
    send(0, 16, EV_ACTIVATE, now_ts);
    send(0, 16, EV_START, now_ts + 1);
    wait_beats();
    #300.0;
    reg_read(REG_LOG_POINTER, pointer);
    index = int'(pointer[10:0]);
    old_word = {16'hB0B0, 16'(slot_trials), 32'(index)};
    ring_word = {16'hC0C0, 16'(slot_trials), 32'(index)};
    violation_word = {now_ts + 32'd3, 8'd16, 1'b0, 1'b1, 22'd3};
    table_write(TBL_LOG, index, old_word);
    if (write) begin
      reg_write(REG_TABLE_WDATA_LO, ring_word[31:0]);
      reg_write(REG_TABLE_WDATA_HI, ring_word[63:32]);
    end

    from = log_pins::edges;
    fork
      ring_access(OP_WRITE, REG_TABLE_CMD, {31'd0, write}, ignored);
      begin
        @(posedge ring_clk);
        repeat (lag)
          @(posedge trace_clk);
        send(0, 16, EV_FINISH, now_ts + 3);
      end
    join
    now_ts += 4;
    wait_beats();
    #300.0;

    violation_edge = access_edge_of(index, 1'b1, violation_word, 1'b0, from);
    ring_edge = access_edge_of(index, write, ring_word, !write, from);
    expect_true($sformatf("trial %0d: the violation wrote log word %0d", slot_trials, index), violation_edge >= 0);
    expect_true($sformatf("trial %0d: the table access reached log word %0d", slot_trials, index), ring_edge >= 0);
    distance = violation_edge >= 0 && ring_edge >= 0 ? ring_edge - violation_edge : 0;
    kind = write ? "write" : "read";
    checks++;
    if (distance == 0)
      fail($sformatf("trial %0d: the table %s and the violation met at one edge", slot_trials, kind));

    // the outcome of a serial order, the access placed in its slot
    if (write) begin
      table_read(TBL_LOG, index, word);
      expect_value($sformatf("trial %0d: word after a write %0d edges from the violation, low", slot_trials, distance),
                   word[31:0], distance > 0 ? ring_word[31:0] : violation_word[31:0]);
      expect_value($sformatf("trial %0d: word after a write %0d edges from the violation, high", slot_trials, distance),
                   word[63:32], distance > 0 ? ring_word[63:32] : violation_word[63:32]);
    end else begin
      reg_read(REG_TABLE_RDATA_LO, low);
      reg_read(REG_TABLE_RDATA_HI, high);
      word = {high, low};
      expect_value($sformatf("trial %0d: read %0d edges from the violation, low", slot_trials, distance),
                   word[31:0], distance > 0 ? violation_word[31:0] : old_word[31:0]);
      expect_value($sformatf("trial %0d: read %0d edges from the violation, high", slot_trials, distance),
                   word[63:32], distance > 0 ? violation_word[63:32] : old_word[63:32]);
      log_word_expect($sformatf("trial %0d: word after the read", slot_trials), index, violation_word);
    end
    $display("log slot trial %0d: %s of word %0d, finish %0d trace_clk cycles into the packet, %0d edges from the violation's write, word 0x%016h",
             slot_trials, kind, index, lag, distance, word);
  endtask

  // a read and a write in the slot just before and just after a violation's write of the same word
  task automatic case_log_slot();
    int lag;
    int distance;
    int targets [2];
    power_up();
    start_violations();
    slot_trials = 0;

    // the other cores run far ahead, so each finish of core 0 is safe once it reaches the merge
    for (int c = 1; c < 8; c++)
      send(c, 0, EV_SYNC, now_ts + 32'h0010_0000);
    wait_beats();

    lag = 260;
    targets = '{-2, 2};
    for (int w = 0; w < 2; w++)
      foreach (targets[t]) begin
        int tries;
        tries = 0;
        distance = 0;
        while (tries < 16) begin
          int step;
          tries++;
          slot_trial(1'(w), lag, distance);
          if (distance == targets[t])
            break;
          // a trace_clk cycle moves the finish by 1.37 core cycles
          step = (distance - targets[t]) * 10 / 14;
          if (step == 0)
            step = distance > targets[t] ? 1 : -1;
          lag += step;
        end
        expect_true($sformatf("a table %s %0d edges from a violation's write of its word, after %0d trials",
                              w ? "write" : "read", targets[t], tries), distance == targets[t]);
        $display("log slot: table %s %0d edges from the violation's write reached after %0d trials",
                 w ? "write" : "read", targets[t], tries);
      end
    log_pins_expect();
  endtask

  function automatic string clear_cycle(int offset);
    if (offset == 0)
      return "in the first cycle after the clear";
    if (offset == -1)
      return "in the last cycle of the clear";
    return $sformatf("%0d cycles from the first after the clear", offset);
  endfunction

  // Reset by rst_n at its minimum length, released a given time after a ring_clk edge, then a table read
  // started a number of ring_clk cycles later. The offset is the cycle in which reg_block takes the read,
  // counted from the first cycle after the clear, as the RTL probe sees them.
  task automatic clear_trial(int gap, real shift, output int offset, output logic [1:0] status);
    logic [31:0] value;
    table_write(TBL_TRACKER_A, 0, 64'h0123_4567_89AB_CDEF);
    table_write(TBL_LOG, LOG_WORDS - 1, 64'hFEDC_BA98_7654_3210);
    clear_end_edge = -1;
    @(posedge ring_clk);
    #(shift);
    rst_n = 1'b0;
    #160.0;
    rst_n = 1'b1;
    repeat (gap)
      @(posedge ring_clk);

    // TABLE_ADDR is back at 0 after the reset, so the read takes word 0 of tracker A
    ring_try(OP_WRITE, REG_TABLE_CMD, 32'h0, status, value);
    offset = access_edge;
    wait_core_ready();
    offset -= clear_end_edge;
    checks++;
    if (offset >= 0 && status !== ST_DONE || offset < 0 && status !== ST_REFUSED)
      fail($sformatf("table read taken %s has status %b", clear_cycle(offset), status));
    if (status == ST_DONE) begin
      reg_read(REG_TABLE_RDATA_LO, value);
      expect_value($sformatf("tracker A word 0 read %s, low", clear_cycle(offset)), value, 0);
      reg_read(REG_TABLE_RDATA_HI, value);
      expect_value($sformatf("tracker A word 0 read %s, high", clear_cycle(offset)), value, 0);
    end
    log_word_expect($sformatf("log word 2047 after a read taken %s", clear_cycle(offset)), LOG_WORDS - 1, 64'd0);
    $display("log clear read: rst_n released %0.1f ns after a ring_clk edge, read started %0d ring_clk cycles later and taken %s, status %b",
             shift, gap, clear_cycle(offset), status);
  endtask

  // A table read taken in the first cycle after the clear, and one in its last cycle. The gap moves the read
  // by 5.48 core cycles, the release by whole core cycles.
  task automatic case_log_clear_read();
    int gap;
    real shift;
    int offset;
    logic [1:0] status;
    int targets [2];
    power_up();
    expect_value("RTL probes bound", rtl_probes, 1);
    gap = 760;
    shift = 20.0;
    targets = '{0, -1};
    foreach (targets[t]) begin
      int tries;
      tries = 0;
      offset = -10000;
      while (tries < 20) begin
        real lead;
        tries++;
        clear_trial(gap, shift, offset, status);
        if (offset == targets[t])
          break;
        lead = 40.0 * gap - shift + (targets[t] - offset) * clk_period;
        gap = int'($ceil(lead / 40.0));
        shift = 40.0 * gap - lead;
        if (shift < 1.0 || shift > 39.0)
          shift = 20.0;
      end
      expect_true($sformatf("a table read taken %s, after %0d trials", clear_cycle(targets[t]), tries),
                  offset == targets[t]);
      $display("log clear read: a read taken %s after %0d trials, status %b", clear_cycle(targets[t]), tries, status);
    end
    log_pins_expect();
  endtask

  // The clear after a core reset, seen at the log's pins: 2,048 writes of 0 from word 0 up, one every
  // second edge and nothing else between them.
  task automatic clear_expect(string what, int from);
    int writes;
    int first;
    int last;
    int previous;
    int uneven;
    int others;
    writes = 0;
    first = -1;
    last = -1;
    previous = -1;
    uneven = 0;
    others = 0;
    foreach (log_pins::accesses[i])
      if (log_pins::accesses[i].edge_index > from && writes < LOG_WORDS) begin
        if (log_pins::accesses[i].write && log_pins::accesses[i].data === 64'd0 && log_pins::accesses[i].address == writes) begin
          if (first < 0)
            first = log_pins::accesses[i].edge_index;
          else if (log_pins::accesses[i].edge_index - previous != 2)
            uneven++;
          previous = log_pins::accesses[i].edge_index;
          last = previous;
          writes++;
        end else begin
          others++;
        end
      end
    expect_value({what, ": clear writes in order at the log's pins"}, writes, LOG_WORDS);
    expect_value({what, ": edges from the first clear write to the last"}, last - first, 2 * (LOG_WORDS - 1));
    expect_value({what, ": clear writes not two edges after the one before"}, uneven, 0);
    expect_value({what, ": other log accesses before the clear ended"}, others, 0);
    $display("reset %s: %0d clear writes from edge %0d to %0d", what, writes, first - from, last - from);
  endtask

  task automatic wait_log_write();
    int writes;
    writes = log_pins::writes;
    for (int i = 0; i < 20000 && log_pins::writes == writes; i++)
      @(posedge clk);
    expect_true("a violation wrote the log", log_pins::writes != writes);
  endtask

  // rst_n at its minimum length on a violation's write, then core resets during the clear
  task automatic case_log_resets();
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0] ring_status;
    int from;
    power_up();
    start_violations();
    repeat (300)
      violate();
    settle_violations("before the resets");
    table_write(TBL_LOG, 1500, 64'h1500_1500_1500_1500);
    table_write(TBL_LOG, LOG_WORDS - 1, 64'h2047_2047_2047_2047);

    fork
      flow_violations();
    join_none
    wait_log_write();
    #1.0;
    rst_n = 1'b0;
    #160.0;
    rst_n = 1'b1;
    from = log_pins::edges;
    violations_flowing = 1'b0;
    #10.0;
    beats.delete();
    #2100.0;
    wait_core_ready();
    clear_expect("after rst_n of 160 ns on a violation's write", from);
    reg_expect("LOG_POINTER after rst_n", REG_LOG_POINTER, 0);
    reg_expect("VIOLATIONS after rst_n", REG_VIOLATIONS, 0);
    foreach (log_want[i])
      log_want[i] = 64'd0;
    log_word_expect("log word 299 after rst_n", 299, 64'd0);
    log_word_expect("log word 1500 after rst_n", 1500, 64'd0);
    log_word_expect("log word 2047 after rst_n", LOG_WORDS - 1, 64'd0);
    log_model_expect("after rst_n");

    // CTRL.core_reset set and cleared by back-to-back packets in the middle of a clear, with messages sent
    // and a counter read in the clear that follows
    table_write(TBL_LOG, 1500, 64'h1500_1500_1500_1500);
    table_write(TBL_LOG, LOG_WORDS - 1, 64'h2047_2047_2047_2047);
    reg_write(REG_CTRL, 32'h0000_0103);
    reg_write(REG_CTRL, 32'h0000_0003);
    from = log_pins::edges;
    while (log_pins::edges - from < 1200)
      @(posedge clk);
    reg_write(REG_CTRL, 32'h0000_0103);
    from = log_pins::edges;
    reg_write(REG_CTRL, 32'h0000_0003);
    now_ts = 32'h0020_0000;
    for (int i = 0; i < 16; i++) begin
      send(i % 8, 30, EV_SYNC, now_ts);
      now_ts += 2;
    end
    reg_read(REG_STATUS, status);
    expect_value("STATUS during the clear", status[2:0], 3'b010);
    ring_try(OP_READ, REG_VIOLATIONS, 32'h0, ring_status, value);
    expect_value("status of a VIOLATIONS read during the clear", 32'(ring_status), 32'(ST_REFUSED));
    wait_beats();
    wait_core_ready();
    clear_expect("after CTRL.core_reset during the clear", from);
    reg_expect("MSG_COUNT, messages sent during the clear", REG_MSG_COUNT, 0);
    log_word_expect("log word 1500 after a core reset during the clear", 1500, 64'd0);
    log_word_expect("log word 2047 after a core reset during the clear", LOG_WORDS - 1, 64'd0);

    // rst_n at its minimum length in the middle of the clear
    table_write(TBL_LOG, LOG_WORDS - 1, 64'h2047_2047_2047_2047);
    reg_write(REG_CTRL, 32'h0000_0103);
    reg_write(REG_CTRL, 32'h0000_0003);
    from = log_pins::edges;
    while (log_pins::edges - from < 3000)
      @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    #160.0;
    rst_n = 1'b1;
    from = log_pins::edges;
    #2100.0;
    wait_core_ready();
    clear_expect("after rst_n of 160 ns during the clear", from);
    log_word_expect("log word 2047 after rst_n during the clear", LOG_WORDS - 1, 64'd0);
    reg_expect("LOG_POINTER after rst_n during the clear", REG_LOG_POINTER, 0);
    log_model_expect("after rst_n during the clear");

    // the trace link takes messages again, and a violation is logged at word 0
    start_violations();
    violate();
    settle_violations("after the resets");
    reg_expect("LOG_POINTER after one violation", REG_LOG_POINTER, 1);
    log_word_expect("log word 0 after the resets", 0, log_want[0]);
    log_pins_expect();
  endtask

  // the log's accesses at its pins, checked from the start of the run
  task automatic log_pins_expect();
    expect_value("log probes bound", log_pins::probes, 1);
    expect_value("log accesses on consecutive edges", log_pins::spacing_errors, 0);
  endtask

  function automatic string bist_window_key(int index, logic last);
    string tail;
    tail = {macro_path(index), ".u_bist_window"};
    if (last) begin
      foreach (log_pins::bist_last[key])
        if (key.len() >= tail.len() && key.substr(key.len() - tail.len(), key.len() - 1) == tail)
          return key;
    end else begin
      foreach (log_pins::bist_first[key])
        if (key.len() >= tail.len() && key.substr(key.len() - tail.len(), key.len() - 1) == tail)
          return key;
    end
    return "";
  endfunction

  // The log's pass follows the other macros' pass and runs alone over all 2,048 words, one request every
  // second edge. Spans are counted in edges, because the bench's clock runs at 1 ps steps.
  task automatic passes_expect(string label);
    string first;
    string last;
    realtime others_last;
    int log_span;
    expect_value({label, ": log self-test accesses"}, log_pins::bist_operations, 20480);
    expect_value({label, ": log self-test reads"}, log_pins::bist_reads, 10240);
    expect_value({label, ": log words that the self-test reached"}, log_pins::bist_addresses(), LOG_WORDS);
    first = bist_window_key(LOG_MACRO, 1'b0);
    last = bist_window_key(LOG_MACRO, 1'b1);
    expect_true({label, ": the log's self-test window was seen"}, first != "");
    if (first == "")
      return;
    log_span = log_pins::bist_last_edge[last] - log_pins::bist_first_edge[first];
    expect_value({label, ": edges from the log's first self-test access to its last"}, log_span, 2 * (20480 - 1));
    others_last = 0;
    for (int m = 0; m < 14; m++) begin
      if (m == LOG_MACRO)
        continue;
      first = bist_window_key(m, 1'b0);
      last = bist_window_key(m, 1'b1);
      expect_true({label, ": self-test window of ", macro_names[m], " seen"}, last != "");
      if (last == "")
        continue;
      if (log_pins::bist_last[last] > others_last)
        others_last = log_pins::bist_last[last];
      if (m < LOG_MACRO)
        expect_value({label, ": edges of the first pass at ", macro_names[m]},
                     log_pins::bist_last_edge[last] - log_pins::bist_first_edge[first], 2560 - 1);
    end
    expect_true({label, ": every other macro's last self-test access before the log's first"},
                others_last < log_pins::bist_first[bist_window_key(LOG_MACRO, 1'b0)]);
    $display("mbist %s: first pass ends %0.2f us before the log's pass, which spans %0d edges over %0d words",
             label, (log_pins::bist_first[bist_window_key(LOG_MACRO, 1'b0)] - others_last) / 1000.0, log_span,
             log_pins::bist_addresses());
  endtask

  // March C- with the two passes, fault-free, with one stuck cell of the log or a stuck column of a macro
  task automatic case_log_mbist();
    logic [31:0] want;
    string macro;
    string label;
    int address;
    logic [63:0] word;
    power_up();
    macro = "none";
    address = -1;
    void'($value$plusargs("stuck_macro=%s", macro));
    void'($value$plusargs("stuck_address=%d", address));

    // Software may read the log just before the test, so its DOUT register holds a word that no self-test
    // read gave. The stuck-cell runs leave it unknown, since a false fail of the log would hide theirs.
    if ($test$plusargs("log_read_first")) begin
      table_write(TBL_LOG, LOG_WORDS - 1, 64'hA5A5_5A5A_0F0F_F0F0);
      table_read(TBL_LOG, LOG_WORDS - 1, word);
      expect_value("log word 2047 read before the self-test", word[31:0], 32'h0F0F_F0F0);
    end

    // started while events flow, as in the base's case
    fork
      stream();
    join_none
    #4000.0;
    log_pins::clear_bist();

    if (address >= 0) begin
      stuck_bit = 0;
      stuck_value = 1;
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      expect_true("the stuck cell lies in the log", macro == "log");
      expect_value("log models in place", log_store::models, 1);
      log_store::place(address, stuck_bit, 1'(stuck_value));
      $display("stuck cell: bit %0d of log word %0d reads %0d", stuck_bit, address, stuck_value);
      want = 32'h6 | 32'h1 << (16 + LOG_MACRO);
      label = $sformatf("log word %0d bit %0d stuck at %0d", address, stuck_bit, stuck_value);
    end else begin
      place_stuck_bit();
      want = stuck_macro < 0 ? 32'h2 : 32'h6 | 32'h1 << (16 + stuck_macro);
      label = stuck_macro < 0 ? "no stuck cell"
              : $sformatf("%s bit %0d stuck at %0d", macro_names[stuck_macro], stuck_bit, stuck_value);
    end
    run_mbist(want, label, 1'b1);
    passes_expect(label);
    log_pins_expect();
    log_store::remove();
  endtask

  task automatic log2k_case(string which);
    case (which)
      "log_wrap": case_log_wrap();
      "log_slot": case_log_slot();
      "log_clear_read": case_log_clear_read();
      "log_resets": case_log_resets();
      "log_mbist": case_log_mbist();
      default: fail($sformatf("unknown case %s", which));
    endcase
  endtask
