`timescale 1ns / 1ps

module cases_tb;

  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_HOLDOFF = 16'h00C;
  localparam logic [15:0] REG_QUIET_LIMIT = 16'h010;
  localparam logic [15:0] REG_MBIST_CTRL = 16'h014;
  localparam logic [15:0] REG_MBIST_STATUS = 16'h018;
  localparam logic [15:0] REG_MSG_COUNT = 16'h020;
  localparam logic [15:0] REG_FIFO_LOST = 16'h02C;
  localparam logic [15:0] REG_DROPS = 16'h030;
  localparam logic [15:0] REG_LATE_EVENTS = 16'h034;
  localparam logic [15:0] REG_RETIRED = 16'h038;
  localparam logic [15:0] REG_SEQ_ERRORS = 16'h044;
  localparam logic [15:0] REG_ACT_OVERRUNS = 16'h048;
  localparam logic [15:0] REG_PARITY_ERRORS = 16'h04C;
  localparam logic [15:0] REG_LOG_POINTER = 16'h050;
  localparam logic [15:0] REG_DROPS_CORE = 16'h060;
  localparam logic [15:0] REG_QUEUE_LEVEL = 16'h080;
  localparam logic [15:0] REG_MONITOR = 16'h100;
  localparam logic [15:0] REG_TABLE_ADDR = 16'h200;
  localparam logic [15:0] REG_TABLE_WDATA_LO = 16'h204;
  localparam logic [15:0] REG_TABLE_WDATA_HI = 16'h208;
  localparam logic [15:0] REG_TABLE_CMD = 16'h20C;
  localparam logic [15:0] REG_TABLE_RDATA_LO = 16'h210;
  localparam logic [15:0] REG_TABLE_RDATA_HI = 16'h214;

  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] ST_DONE = 2'b01;

  localparam int EV_ACTIVATE = 1;
  localparam int EV_START = 2;
  localparam int EV_FINISH = 5;
  localparam int EV_SYNC = 6;
  localparam int TBL_LOG = 4;
  localparam int TBL_BOUNDS = 5;

  // chip pins
  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic trace_clk;
  logic [1:0] trace_ctl;
  logic [31:0] trace_data;
  logic ring_clk;
  logic ring_in;
  logic ring_in_frame;
  wire ring_out;
  wire ring_out_frame;
  wire trig_clk;
  wire [7:0] trig_out;

  hinnoya_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .trace_clk(trace_clk),
    .trace_ctl(trace_ctl),
    .trace_data(trace_data),
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_in_frame(ring_in_frame),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .trig_clk(trig_clk),
    .trig_out(trig_out)
  );

  // results
  string name;
  int errors;
  int checks;

  function automatic void fail(string text);
    errors++;
    $display("CASE FAIL at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void expect_value(string what, logic [31:0] got, logic [31:0] want);
    checks++;
    if (got !== want)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, want));
  endfunction

  function automatic void expect_true(string what, logic condition);
    checks++;
    if (condition !== 1'b1)
      fail(what);
  endfunction

  task automatic finish_run();
    if (checks == 0)
      fail("no check was made");
    $display("case %s: %0d checks, %0d failures", name, checks, errors);
    if (errors != 0) begin
      $error("case %s failed", name);
      $display("CASE FAIL");
    end else begin
      $display("CASE PASS");
    end
    $finish;
  endtask

  // clocks
  real clk_period;
  logic clk_held;
  logic one_clock;
  logic trace_clk_free;
  logic ring_clk_free;

  // a held clock finishes its high phase and then stays low
  initial begin
    clk_period = 7.299;
    void'($value$plusargs("period_ns=%f", clk_period));
    $display("case clock period %0.3f ns", clk_period);
    clk_held = 1'b0;
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      if (clk || !clk_held)
        clk = ~clk;
    end
  end

  initial begin
    trace_clk_free = 1'b0;
    #1.37;
    forever #5.0 trace_clk_free = ~trace_clk_free;
  end

  initial begin
    ring_clk_free = 1'b0;
    #3.11;
    forever #20.0 ring_clk_free = ~ring_clk_free;
  end

  // in test mode the chip runs every domain on clk, and the host follows it
  assign trace_clk = one_clock ? clk : trace_clk_free;
  assign ring_clk = one_clock ? clk : ring_clk_free;

  initial begin
    real limit_us;
    limit_us = 2000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog expired");
    finish_run();
  end

  // trace port, one beat per trace_clk cycle, launched 2 ns after the edge
  logic [33:0] beats [$];

  always @(posedge trace_clk) begin
    #2.0;
    if (beats.size() != 0)
      {trace_ctl, trace_data} = beats.pop_front();
    else
      {trace_ctl, trace_data} = 34'h0;
  end

  task automatic send(int core, int task_id, int code, logic [31:0] timestamp);
    beats.push_back({2'b01, 17'h0, core[2:0], code[3:0], task_id[7:0]});
    beats.push_back({2'b10, timestamp});
  endtask

  task automatic wait_beats();
    while (beats.size() != 0 || trace_ctl != 2'b00)
      @(posedge trace_clk);
    @(posedge trace_clk);
  endtask

  // ring host, one packet at a time
  function automatic logic [7:0] crc8(logic [57:0] bits);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 0; i < 58; i++) begin
      feedback = bits[i] ^ crc[7];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  logic [67:0] reply;
  int reply_bits;
  real reply_data_time;

  task automatic ring_receive();
    int idle;
    reply = '0;
    reply_bits = 0;
    idle = 0;
    while (idle < 300) begin
      @(negedge ring_clk);
      if (ring_out_frame === 1'b1) begin
        if (reply_bits < 68)
          reply[reply_bits] = ring_out;
        if (reply_bits == 26)
          reply_data_time = $realtime;
        reply_bits++;
      end else if (reply_bits != 0) begin
        break;
      end else begin
        idle++;
      end
    end
  endtask

  task automatic ring_access(logic [1:0] op, logic [15:0] address, logic [31:0] data, output logic [31:0] result);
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
    if (reply_bits != 68) begin
      fail($sformatf("ring access to 0x%03h came back in %0d bits", address, reply_bits));
    end else if (reply[7:0] !== 8'hFF || crc8(reply[57:0]) !== reply[65:58]) begin
      fail($sformatf("ring access to 0x%03h came back with node 0x%02h or a bad CRC", address, reply[7:0]));
    end else if (reply[67:66] !== ST_DONE) begin
      fail($sformatf("ring access to 0x%03h has status %b", address, reply[67:66]));
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ring_access(OP_WRITE, address, data, ignored);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    ring_access(OP_READ, address, 32'h0, data);
  endtask

  task automatic reg_expect(string what, logic [15:0] address, logic [31:0] want);
    logic [31:0] data;
    reg_read(address, data);
    expect_value(what, data, want);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_STATUS, status);
      if (status[2:0] == 3'b000)
        return;
    end
    fail("STATUS never showed the core out of reset");
  endtask

  task automatic core_reset();
    reg_write(REG_CTRL, 32'h0000_0102);
    reg_write(REG_CTRL, 32'h0000_0002);
    wait_core_ready();
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    #2100.0;
    wait_core_ready();
  endtask

  // macros in the order of the MBIST_STATUS fail bits
  string macro_names [14] = '{
    "queue0", "queue1", "queue2", "queue3", "queue4", "queue5", "queue6", "queue7",
    "tracker_a", "tracker_b", "response", "jitter", "log", "bounds"
  };

  function automatic string macro_path(int index);
    if (index < 8)
      return $sformatf("u_core.g_queue[%0d].u_core_queue.u_sram.u_macro", index);
    case (index)
      8: return "u_core.u_task_tracker.u_table_a.u_macro";
      9: return "u_core.u_task_tracker.u_table_b.u_macro";
      10: return "u_core.u_histogram.u_response.u_macro";
      11: return "u_core.u_histogram.u_jitter.u_macro";
      12: return "u_core.u_trigger_unit.u_log.u_macro";
      default: return "u_core.u_trigger_unit.u_bounds.u_macro";
    endcase
  endfunction

  function automatic int macro_width(int index);
    return index < 8 ? 48 : 64;
  endfunction

  function automatic int macro_index(string macro);
    foreach (macro_names[i])
      if (macro_names[i] == macro)
        return i;
    return -1;
  endfunction

  // the stuck cell named by the plusargs
  int stuck_macro;
  int stuck_bit;
  int stuck_value;

  task automatic place_stuck_bit();
    string macro;
    macro = "none";
    stuck_bit = 0;
    stuck_value = 1;
    void'($value$plusargs("stuck_macro=%s", macro));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    stuck_macro = macro_index(macro);
    if (macro == "none") begin
      stuck_macro = -1;
    end else if (stuck_macro < 0) begin
      fail($sformatf("no macro is called %s", macro));
    end else if (stuck_bit < 0 || stuck_bit >= macro_width(stuck_macro)) begin
      fail($sformatf("bit %0d lies outside the words of %s", stuck_bit, macro));
    end else begin
      sram_fault::place(macro_path(stuck_macro), stuck_bit, 1'(stuck_value));
      $display("stuck cell: bit %0d of every word of %s reads %0d", stuck_bit, macro_path(stuck_macro), stuck_value);
    end
  endtask

  // events of every core at the port's peak until stopped
  logic streaming;

  task automatic stream();
    logic [31:0] timestamp;
    timestamp = 32'h0200_0000;
    streaming = 1'b1;
    while (streaming) begin
      timestamp += $urandom_range(1, 16);
      send($urandom_range(0, 7), $urandom_range(0, 255), $urandom_range(1, 5), timestamp);
      while (beats.size() > 4)
        @(posedge trace_clk);
    end
    beats.delete();
  endtask

  // one self-test started over the ring, judged at MBIST_STATUS and at the macro pins
  task automatic run_mbist(logic [31:0] want, string label, logic detail);
    logic [31:0] status;
    real start;
    real finish;
    int polls;
    macro_log::clear();
    reg_write(REG_MBIST_CTRL, 32'h1);
    start = $realtime;
    reg_read(REG_MBIST_STATUS, status);
    expect_value({label, ": MBIST_STATUS just after the start"}, status[1:0], 2'b01);
    polls = 1;
    while (status[1] !== 1'b1 && polls < 60) begin
      #1000.0;
      reg_read(REG_MBIST_STATUS, status);
      polls++;
    end
    finish = $realtime;
    expect_value({label, ": MBIST_STATUS at the end"}, status, want);
    $display("mbist %s: MBIST_STATUS 0x%08h, done seen %0.2f us after the start packet", label, status, (finish - start) / 1000.0);

    for (int m = 0; m < 14; m++) begin
      string path;
      int operations;
      int reads;
      int enabled;
      int expected;
      path = "";
      foreach (macro_log::operations[key])
        if (key.len() >= macro_path(m).len() &&
            key.substr(key.len() - macro_path(m).len(), key.len() - 1) == macro_path(m))
          path = key;
      if (path == "") begin
        fail($sformatf("%s: no BIST access reached %s", label, macro_path(m)));
        continue;
      end
      operations = macro_log::operations[path];
      reads = macro_log::reads[path];
      enabled = macro_log::enabled_cycles[path];
      expected = m == 13 ? 640 : 2560;
      checks++;
      if (operations != expected || reads != expected / 2)
        fail($sformatf("%s: %s took %0d BIST accesses (%0d reads), expected %0d", label, macro_names[m], operations, reads, expected));
      checks++;
      if (enabled < 2560)
        fail($sformatf("%s: A_BIST_EN of %s was high for %0d cycles, less than the March C- length", label, macro_names[m], enabled));
      if (detail)
        $display("mbist %s: %s took %0d BIST accesses, %0d reads, A_BIST_EN high for %0d core cycles", label, macro_names[m], operations, reads, enabled);
    end
    expect_value({label, ": datasheet rule breaches at the macro pins"}, macro_log::rule_errors, 0);
    streaming = 1'b0;
    wait_core_ready();
  endtask

  task automatic case_mbist();
    logic [31:0] want;
    string macro;
    power_up();
    macro = "none";
    void'($value$plusargs("stuck_macro=%s", macro));

    // the first test starts while events flow, so the macros change port with requests under way
    fork
      stream();
    join_none
    #4000.0;

    // every macro in turn, with both stuck values, then none again
    if (macro == "all") begin
      expect_value("macro models in place", sram_fault::models, 14);
      stuck_bit = 5;
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      for (int m = 0; m < 14; m++) begin
        int data_bit;
        data_bit = (stuck_bit + 7 * m) % macro_width(m);
        sram_fault::place(macro_path(m), data_bit, 1'(m % 2));
        run_mbist(32'h6 | (32'h1 << (16 + m)), $sformatf("%s bit %0d stuck at %0d", macro_names[m], data_bit, m % 2), 1'b0);
      end
      sram_fault::remove();
      run_mbist(32'h2, "no stuck cell", 1'b1);
      return;
    end

    place_stuck_bit();
    if (stuck_macro < 0) begin
      want = 32'h2;
      run_mbist(want, "no stuck cell", 1'b1);
    end else begin
      expect_true("the stuck macro model is in place", sram_fault::models >= 1);
      want = 32'h6 | (32'h1 << (16 + stuck_macro));
      run_mbist(want, $sformatf("%s bit %0d stuck at %0d", macro_names[stuck_macro], stuck_bit, stuck_value), 1'b1);
    end
  endtask

  // events of every core, a stuck cell in one queue, and a sync per core to release them all
  task automatic case_parity_errors();
    int events;
    int expected;
    int stuck_core;
    logic [31:0] timestamp;
    logic [31:0] count;
    power_up();
    place_stuck_bit();
    stuck_core = stuck_macro;
    expect_true("the stuck cell lies in a queue", stuck_core >= 0 && stuck_core < 8);
    expect_value("queue models in place", sram_fault::models, 14);
    events = 400;
    void'($value$plusargs("events=%d", events));

    expected = 0;
    timestamp = 32'h0010_0000;
    for (int i = 0; i < events; i++) begin
      int core;
      int task_id;
      int code;
      logic [47:0] entry;
      core = $urandom_range(0, 7);
      task_id = $urandom_range(0, 255);
      code = $urandom_range(1, 5);
      timestamp += $urandom_range(1, 40);
      entry = {1'b0, 2'b00, 1'b0, code[3:0], task_id[7:0], timestamp};
      entry[47] = ^entry[46:0];
      if (core == stuck_core && entry[stuck_bit] != 1'(stuck_value))
        expected++;
      send(core, task_id, code, timestamp);
      while (beats.size() > 8)
        @(posedge trace_clk);
    end
    timestamp += 64;
    for (int c = 0; c < 8; c++)
      send(c, 0, EV_SYNC, timestamp + c);
    wait_beats();

    for (int i = 0; i < 20; i++) begin
      reg_read(REG_RETIRED, count);
      if (count == events)
        break;
      #2000.0;
    end
    expect_value("RETIRED, bad entries included", count, events);
    reg_expect("MSG_COUNT", REG_MSG_COUNT, events + 8);
    reg_read(REG_PARITY_ERRORS, count);
    expect_value("PARITY_ERRORS", count, expected);
    expect_true("some entries were read back with bad parity", expected > 0);
    $display("parity: %0d events, %0d of them stored with bit %0d of queue %0d flipped, PARITY_ERRORS %0d",
             events, expected, stuck_bit, stuck_core, count);
  endtask

  // a clock far below its rating lets the port overrun the eight-word FIFO
  task automatic message_burst(int count, inout logic [31:0] timestamp);
    for (int i = 0; i < count; i++) begin
      timestamp += 8;
      send(i % 8, 0, EV_SYNC, timestamp);
    end
  endtask

  task automatic case_fifo_lost();
    real slow_period;
    real rated_period;
    logic [31:0] timestamp;
    logic [31:0] count;
    power_up();
    slow_period = 1000.0;
    void'($value$plusargs("slow_period_ns=%f", slow_period));
    rated_period = clk_period;
    timestamp = 32'h0000_1000;

    // the port's peak at the rated clock
    message_burst(40, timestamp);
    wait_beats();
    #500.0;
    reg_expect("MSG_COUNT after 40 messages at the rated clock", REG_MSG_COUNT, 40);
    reg_expect("FIFO_LOST at the rated clock", REG_FIFO_LOST, 0);

    // Twelve messages between two slow edges fill the FIFO and lose four. The
    // first word is read at the third edge, after the write pointer has passed
    // both synchronizer stages, and the lost marker takes the free word. Three
    // more messages then find the FIFO full again and make a second run.
    @(negedge clk);
    clk_period = slow_period;
    repeat (2)
      @(posedge clk);
    #50.0;
    message_burst(12, timestamp);
    repeat (3)
      @(posedge clk);
    #200.0;
    message_burst(3, timestamp);
    wait_beats();
    @(posedge clk);
    #200.0;
    @(negedge clk);
    clk_period = rated_period;
    #2000.0;

    reg_read(REG_FIFO_LOST, count);
    expect_value("FIFO_LOST after two runs of lost messages", count, 2);
    reg_expect("MSG_COUNT, lost messages left out", REG_MSG_COUNT, 48);
    $display("fifo_lost: clk period %0.1f ns, 15 messages at the port's peak, FIFO_LOST %0d", slow_period, count);
  endtask

  // filled by the edge probe, bound in only for the MBIST edge and reset cases
  int edge_probes = 0;
  int edges [string];
  int reset_requests = 0;
  logic log_write_s5 = 1'b0;
  logic overrun_pulse = 1'b0;

  function automatic int edge_of(string tail, string what);
    string key;
    key = {tail, " ", what};
    foreach (edges[name])
      if (name.len() >= key.len() && name.substr(name.len() - key.len(), name.len() - 1) == key)
        return edges[name];
    return -1;
  endfunction

  task automatic edge_expect(string what, int got, int low, int high);
    checks++;
    if (got < low || got > high) begin
      if (low == high)
        fail($sformatf("%s at edge %0d, expected %0d", what, got, low));
      else
        fail($sformatf("%s at edge %0d, expected %0d to %0d", what, got, low, high));
    end
  endtask

  // Edges counted from the one at which mbist_ctrl takes the start. The last
  // BIST request of the bounds macro is at address 63 of the last element.
  task automatic case_mbist_settle();
    int last_functional;
    power_up();
    expect_value("edge probes bound", edge_probes, 15);
    fork
      stream();
    join_none
    #4000.0;
    edges.delete();
    run_mbist(32'h2, "under traffic", 1'b0);

    edge_expect("running first sampled high", edge_of("core", "running_first"), 1, 1);
    edge_expect("running last sampled high", edge_of("core", "running_last"), 2568, 2568);
    edge_expect("core reset first sampled low", edge_of("core", "reset_first"), 2, 2);
    edge_expect("core reset last sampled low", edge_of("core", "reset_last"), 2569, 2569);
    last_functional = -1;
    for (int m = 0; m < 14; m++) begin
      string tail;
      int earlier;
      int later;
      tail = macro_path(m);
      earlier = edge_of(tail, "functional_before");
      later = edge_of(tail, "functional_after");
      edge_expect({macro_names[m], ": A_BIST_EN first sampled high"}, edge_of(tail, "enable_first"), 4, 4);
      edge_expect({macro_names[m], ": A_BIST_EN last sampled high"}, edge_of(tail, "enable_last"), 2567, 2567);
      edge_expect({macro_names[m], ": first BIST request"}, edge_of(tail, "bist_first"), 6, 6);
      edge_expect({macro_names[m], ": last BIST request"}, edge_of(tail, "bist_last"),
                  m == 13 ? 2373 : 2565, m == 13 ? 2373 : 2565);
      if (earlier >= 0)
        edge_expect({macro_names[m], ": last functional request before"}, earlier, 0, 1);
      if (m >= 8)
        edge_expect({macro_names[m], ": first functional request after"}, later, 2571, 2571);
      else if (later >= 0)
        edge_expect({macro_names[m], ": first functional request after"}, later, 2571, 1 << 30);
      if (earlier > last_functional)
        last_functional = earlier;
      $display("edges %s A_BIST_EN %0d to %0d, BIST requests %0d to %0d, functional requests to %0d and from %0d",
               macro_names[m], edge_of(tail, "enable_first"), edge_of(tail, "enable_last"), edge_of(tail, "bist_first"),
               edge_of(tail, "bist_last"), earlier, later);
    end
    $display("edges core: running sampled high %0d to %0d, core reset low %0d to %0d",
             edge_of("core", "running_first"), edge_of("core", "running_last"), edge_of("core", "reset_first"), edge_of("core", "reset_last"));
    expect_true("a functional request at edge 0 or 1", last_functional >= 0);
    expect_value("functional requests with the core reset low", reset_requests, 0);
  endtask

  // a packet that the host gives up on once rst_n falls
  task automatic ring_post(logic [1:0] op, logic [15:0] address, logic [31:0] data);
    logic [57:0] head;
    logic [67:0] bits;
    head = {data, address, op, 8'h00};
    bits = {2'b00, crc8(head), head};
    @(posedge ring_clk);
    for (int i = 0; i < 68 && rst_n; i++) begin
      #2.0;
      ring_in_frame = 1'b1;
      ring_in = bits[i];
      @(posedge ring_clk);
    end
    #2.0;
    ring_in_frame = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic wait_for_log_write(output logic seen);
    seen = 1'b0;
    for (int i = 0; i < 20000 && !seen; i++) begin
      @(posedge clk);
      #1.0;
      seen = log_write_s5;
    end
  endtask

  task automatic wait_for_overrun(output logic seen);
    seen = 1'b0;
    for (int i = 0; i < 400000 && !seen; i++) begin
      @(posedge clk);
      #1.0;
      seen = overrun_pulse;
    end
  endtask

  // rst_n for 200 ns one nanosecond after the edge, with the events stopped
  task automatic pin_reset();
    streaming = 1'b0;
    beats.delete();
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    #2100.0;
    wait_core_ready();
  endtask

  task automatic log_word_expect(string what, int index, logic [63:0] want);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_TABLE_ADDR, {21'd0, 3'(TBL_LOG), 8'(index)});
    reg_write(REG_TABLE_CMD, 32'h0);
    reg_read(REG_TABLE_RDATA_LO, low);
    reg_read(REG_TABLE_RDATA_HI, high);
    checks++;
    if ({high, low} !== want)
      fail($sformatf("%s is 0x%016h, expected 0x%016h", what, {high, low}, want));
  endtask

  // the chip reset in mid-traffic on a log write at stage 5 and on an activation overrun
  task automatic case_reset_pulses();
    logic seen;
    logic [31:0] count;
    power_up();
    expect_value("edge probes bound", edge_probes, 15);

    fork
      stream();
    join_none
    #4000.0;
    reg_write(REG_TABLE_ADDR, {21'd0, 3'(TBL_LOG), 8'd77});
    reg_write(REG_TABLE_WDATA_LO, 32'h1234_5678);
    reg_write(REG_TABLE_WDATA_HI, 32'h9ABC_DEF0);
    fork
      ring_post(OP_WRITE, REG_TABLE_CMD, 32'h1);
    join_none
    wait_for_log_write(seen);
    expect_true("the log write reached stage 5", seen);
    pin_reset();
    $display("reset on the log write at %0d requests with the core reset low", reset_requests);
    expect_value("functional requests with the core reset low, reset on a log write", reset_requests, 0);
    log_word_expect("log word 77 after the reset", 77, 64'd0);
    reg_expect("LOG_POINTER after the reset on a log write", REG_LOG_POINTER, 0);

    reset_requests = 0;
    fork
      stream();
    join_none
    wait_for_overrun(seen);
    expect_true("the stream raised an activation overrun", seen);
    pin_reset();
    reg_read(REG_ACT_OVERRUNS, count);
    expect_value("ACT_OVERRUNS after the reset on an overrun", count, 0);
    reg_expect("SEQ_ERRORS after the reset on an overrun", REG_SEQ_ERRORS, 0);
    reg_expect("RETIRED after the reset on an overrun", REG_RETIRED, 0);
    expect_value("functional requests with the core reset low, reset on an overrun", reset_requests, 0);
    $display("reset on the overrun: ACT_OVERRUNS %0d, %0d requests with the core reset low", count, reset_requests);
  endtask

  // test mode: rst_n drives every reset directly, and the clock is held low around it as in a capture cycle
  task automatic held_reset();
    clk_held = 1'b1;
    if (clk)
      @(negedge clk);
    #5.0;
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    #5.0;
    clk_held = 1'b0;
    #2100.0;
    wait_core_ready();
  endtask

  task automatic overrun_events(inout logic [31:0] timestamp);
    for (int i = 0; i < 3; i++) begin
      timestamp += 8;
      send(2, 9, EV_ACTIVATE, timestamp);
    end
    timestamp += 64;
    for (int c = 0; c < 8; c++)
      send(c, 0, EV_SYNC, timestamp + c);
  endtask

  task automatic case_capture_reset();
    logic seen;
    logic [31:0] count;
    logic [31:0] timestamp;
    one_clock = 1'b1;
    test_mode = 1'b1;
    clk_period = 40.0;
    power_up();
    expect_value("edge probes bound", edge_probes, 15);
    timestamp = 32'h0001_0000;

    // three activations of one task lose the third
    overrun_events(timestamp);
    wait_for_overrun(seen);
    expect_true("the third activation overran", seen);
    wait_beats();
    #2000.0;
    reg_expect("ACT_OVERRUNS after the overrun", REG_ACT_OVERRUNS, 1);
    held_reset();
    reg_expect("ACT_OVERRUNS after a reset with the clock held", REG_ACT_OVERRUNS, 0);

    // the same with the reset while the overrun pulse is high
    overrun_events(timestamp);
    wait_for_overrun(seen);
    expect_true("the third activation overran again", seen);
    held_reset();
    reg_read(REG_ACT_OVERRUNS, count);
    expect_value("ACT_OVERRUNS after a reset on the overrun pulse", count, 0);
    reg_expect("SEQ_ERRORS after a reset on the overrun pulse", REG_SEQ_ERRORS, 0);
    reg_expect("LOG_POINTER after a reset on the overrun pulse", REG_LOG_POINTER, 0);
    $display("reset in test mode on the overrun pulse: ACT_OVERRUNS %0d", count);
  endtask

  // the race probe, bound in only for that case, counts the cycles in which it happened
  int race_core;
  int race_hits;

  task automatic fill(int count, inout logic [31:0] timestamp);
    for (int i = 0; i < count; i++) begin
      timestamp += 8;
      send(race_core, 16 + i % 8, 1 + i % 5, timestamp);
      while (beats.size() > 8)
        @(posedge trace_clk);
    end
    wait_beats();
    #1000.0;
  endtask

  task automatic case_queue_full_race();
    int rounds;
    int wanted;
    int raised;
    int window;
    int played;
    logic [31:0] timestamp;
    logic [31:0] level;
    race_core = 5;
    rounds = 80;
    wanted = 3;
    void'($value$plusargs("race_core=%d", race_core));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("raised=%d", wanted));
    power_up();
    expect_true("the synchronizer model is in place", sync_resolution::models > 0);
    reg_write(REG_CTRL, 32'h0000_0002);
    timestamp = 32'h0001_0000;
    raised = 0;
    played = 0;
    window = 0;

    for (int round = 0; round < rounds && raised < wanted; round++) begin
      int hits_before;
      played++;
      core_reset();

      // the head window takes the first events, the memory the next 255
      if (round == 0) begin
        fill(255, timestamp);
        reg_read(REG_QUEUE_LEVEL + 16'(4 * race_core), level);
        window = 255 - int'(level);
        expect_true($sformatf("head window of %0d entries, 3 to 6", window), window >= 3 && window <= 6);
        fill(window, timestamp);
      end else begin
        fill(255 + window, timestamp);
      end
      reg_expect("QUEUE_LEVEL one below full", REG_QUEUE_LEVEL + 16'(4 * race_core), 255);

      hits_before = race_hits;
      timestamp += 8;
      send(race_core, 30, 1, timestamp);
      timestamp += 8;
      send(race_core, 31, 1, timestamp);
      wait_beats();
      #1000.0;
      if (race_hits != hits_before)
        raised++;

      reg_expect("QUEUE_LEVEL after the pair", REG_QUEUE_LEVEL + 16'(4 * race_core), 256);
      reg_expect("DROPS after the pair", REG_DROPS, 1);
      reg_expect("DROPS of the core after the pair", REG_DROPS_CORE + 16'(4 * race_core), 1);
      reg_expect("MSG_COUNT after the pair", REG_MSG_COUNT, 257 + window);
    end

    expect_true($sformatf("the race was raised in %0d of %0d rounds, at least %0d needed", raised, played, wanted), raised >= wanted);
    $display("queue_full_race: core %0d, window %0d, %0d rounds, %0d with the pair in consecutive cycles; synchronizer changes resolved early %0d, late %0d",
             race_core, window, played, raised, sync_resolution::early, sync_resolution::late);
  endtask

  // filled by the state probe, bound in only for the quiet flush and trigger reset cases
  int state_probes = 0;
  int accept_gaps [$];
  logic [1:0] accept_flush [$];
  real retire_time = 0.0;
  real core_reset_fall = 0.0;
  real core_reset_rise = 0.0;
  logic core_in_reset = 1'b0;
  logic [7:0] pins_at_reset = 8'h00;

  // clock edges at the pins
  real clk_rise_last = 0.0;
  real clk_rise_period = 0.0;
  real trace_rise_last = 0.0;
  real trig_rise_last = 0.0;
  logic [7:0] trig_before_edge;

  always @(posedge clk) begin
    if (clk_rise_last > 0.0)
      clk_rise_period = $realtime - clk_rise_last;
    clk_rise_last = $realtime;
    trig_before_edge = trig_out;
  end

  always @(posedge trace_clk)
    trace_rise_last = $realtime;

  // Beat 1 sampled at trace edge e moves the FIFO write pointer two trace_clk edges later, and the demux takes the
  // message a fixed number of clk edges after the first one past that. Returns that clk edge, counted from the last
  // one seen, and the distance from e + 20 ns to the nearest clk edge.
  function automatic int pointer_edge(real beat_edge, output real margin);
    real distance;
    int count;
    distance = beat_edge + 20.0 - clk_rise_last;
    count = int'($floor(distance / clk_rise_period)) + 1;
    margin = distance - (count - 1) * clk_rise_period;
    if (count * clk_rise_period - distance < margin)
      margin = count * clk_rise_period - distance;
    return count;
  endfunction

  // beat 1 edges for two messages that the demux takes exactly the given number of core cycles apart
  task automatic pick_beat_edges(int cycles, output real first, output real second);
    for (int lead = 4; lead < 64; lead++) begin
      real margin;
      int edge_first;
      int steps;
      first = trace_rise_last + 10.0 * lead;
      edge_first = pointer_edge(first, margin);
      if (margin < 0.5)
        continue;
      steps = int'($floor(cycles * clk_rise_period / 10.0));
      for (int step = steps - 1; step <= steps + 2; step++) begin
        second = first + 10.0 * step;
        if (pointer_edge(second, margin) - edge_first == cycles && margin >= 0.5)
          return;
      end
    end
    first = 0.0;
    second = 0.0;
  endtask

  // The flush ends QUIET_LIMIT + 3 core cycles after the message that restarted the count, with every queue
  // empty. Offset 0 puts the second sync of core 0 into the cycle of the flush end.
  localparam int FLUSH_END_CYCLES = 3;

  task automatic flush_try(int offset, int limit, inout logic [31:0] timestamp, inout int retired,
                           inout int hits_end, inout int hits_before);
    real first;
    real second;
    real activate_beat;
    real read_after;
    real retire_after;
    logic [31:0] count;
    int cycles;
    int gap;
    string place;

    cycles = limit + FLUSH_END_CYCLES + offset;
    accept_gaps.delete();
    accept_flush.delete();
    pick_beat_edges(cycles, first, second);
    if (first == 0.0) begin
      fail($sformatf("offset %0d: no pair of trace edges puts two messages %0d core cycles apart", offset, cycles));
      return;
    end

    // a sync of core 0, then one more at the flush end, the other cores' syncs and an activate
    #(first - 25.0 - $realtime);
    send(0, 0, EV_SYNC, timestamp);
    #(second - 25.0 - $realtime);
    send(0, 0, EV_SYNC, timestamp + 1);
    for (int c = 1; c < 8; c++)
      send(c, 0, EV_SYNC, timestamp + 1);
    send(1, 12, EV_ACTIVATE, timestamp + 1);
    activate_beat = second + 160.0;

    // The read's data leaves the chip after RETIRED was sampled. It must leave before the earliest quiet flush that
    // could release the activate.
    #(activate_beat - $realtime);
    reg_read(REG_RETIRED, count);
    read_after = reply_data_time - activate_beat;

    checks++;
    if (accept_gaps.size() != 10) begin
      fail($sformatf("offset %0d: %0d messages accepted, expected 10", offset, accept_gaps.size()));
      return;
    end
    gap = accept_gaps[1];
    if (accept_flush[1][1]) begin
      place = "in the cycle of the flush end";
      hits_end++;
    end else if (accept_flush[1][0]) begin
      place = "in the cycle before the flush end";
      hits_before++;
    end else if (gap < cycles - offset) begin
      place = "before the flush";
    end else begin
      place = "after the flush end";
    end
    expect_value($sformatf("offset %0d: core cycles from the first sync to the second", offset), gap, cycles);
    checks++;
    if (read_after >= limit * clk_rise_period)
      fail($sformatf("offset %0d: the RETIRED read left %0.1f ns after the activate's beat 1, too late to tell the minimum rule from the quiet flush",
                     offset, read_after));
    checks++;
    if (count != retired + 1)
      fail($sformatf("offset %0d: RETIRED reads %0d, expected %0d, in the read that left %0.1f ns after the activate's beat 1, so the activate waited for the quiet flush",
                     offset, count, retired + 1, read_after));

    // the next quiet flush releases what is left
    #((limit + 40) * clk_rise_period);
    retire_after = retire_time - activate_beat;
    checks++;
    if (retire_after <= 0.0 || retire_after > 600.0)
      fail($sformatf("offset %0d: RETIRED last counted an event %0.1f ns after the activate's beat 1, not within 600 ns", offset, retire_after));
    retired++;
    reg_expect($sformatf("offset %0d: RETIRED after the next quiet flush", offset), REG_RETIRED, retired);
    $display("flush offset %0d: second sync %0d core cycles after the first, %s, activate counted %0.1f ns after its beat 1, RETIRED %0d in the read that left %0.1f ns after it",
             offset, gap, place, retire_after, count, read_after);
    timestamp += 32'h100;
  endtask

  task automatic case_quiet_flush_end();
    int limit;
    int low;
    int high;
    int retired;
    int hits_end;
    int hits_before;
    logic [31:0] timestamp;
    limit = 400;
    low = -2;
    high = 5;
    void'($value$plusargs("quiet_limit=%d", limit));
    void'($value$plusargs("offset_low=%d", low));
    void'($value$plusargs("offset_high=%d", high));
    power_up();
    expect_value("state probes bound", state_probes, 1);
    reg_write(REG_HOLDOFF, 32'h7FFF_FFFF);
    reg_write(REG_QUIET_LIMIT, limit);
    reg_write(REG_CTRL, 32'h0000_0003);
    timestamp = 32'h0100_0000;
    retired = 0;
    hits_end = 0;
    hits_before = 0;

    for (int offset = low; offset <= high; offset++)
      flush_try(offset, limit, timestamp, retired, hits_end, hits_before);

    expect_true("a second sync was accepted in the cycle of the flush end", hits_end > 0);
    expect_true("a second sync was accepted in the cycle before the flush end", hits_before > 0);
    reg_expect("MSG_COUNT", REG_MSG_COUNT, 10 * (high - low + 1));
    reg_expect("LATE_EVENTS", REG_LATE_EVENTS, 0);
    $display("flush sweep: QUIET_LIMIT %0d, offsets %0d to %0d, %0d in the cycle of the flush end, %0d in the cycle before",
             limit, low, high, hits_end, hits_before);
  endtask

  // trig_out may change only at an update edge, a clk rising edge 1.5 core cycles before a trig_clk rising edge
  logic trig_watch = 1'b0;
  real trig_changes [$];
  int trig_reset_changes;
  real trig_low_from;
  real trig_rise_after_reset = 0.0;
  real trig_high_reset = 0.0;

  always @(trig_out)
    if (trig_watch) begin
      checks++;
      if ($realtime - clk_rise_last > 0.01)
        fail($sformatf("trig_out changed to %b away from a clk rising edge", trig_out));
      trig_changes.push_back(clk_rise_last);
      if (core_in_reset) begin
        trig_reset_changes++;
        if (trig_out === 8'h00)
          trig_low_from = $realtime;
      end
    end

  always @(posedge trig_clk) begin
    real update;
    trig_rise_last = $realtime;
    if (trig_watch) begin
      update = $realtime - 1.5 * clk_rise_period;
      while (trig_changes.size() != 0 && trig_changes[0] < update + 0.05) begin
        if (trig_changes[0] < update - 0.05)
          fail($sformatf("trig_out changed at the clk edge at %0.3f ns, which is not an update edge", trig_changes[0]));
        void'(trig_changes.pop_front());
      end
      if (core_reset_fall < update - 0.05 && (core_in_reset || core_reset_rise > update + 0.05)) begin
        checks++;
        if (trig_out !== 8'h00 && trig_high_reset != core_reset_fall) begin
          fail($sformatf("trig_out is %b at the trig_clk edge at %0.1f ns, after the first update edge of the core reset",
                         trig_out, $realtime));
          trig_high_reset = core_reset_fall;
        end
      end
      if (core_in_reset && trig_rise_after_reset < core_reset_fall)
        trig_rise_after_reset = $realtime;
    end
  end

  // one monitor slot for each task, with a response bound of 1 and the trigger pins in turn
  task automatic set_up_slots(int tasks);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_TABLE_WDATA_LO, 32'd1);
    for (int s = 0; s < tasks; s++) begin
      reg_write(REG_MONITOR + 16'(4 * s), 32'h100 | 32'(64 + s));
      reg_write(REG_TABLE_ADDR, {21'd0, 3'(TBL_BOUNDS), 8'(s)});
      reg_write(REG_TABLE_WDATA_HI, {2'b00, 1'b1, 3'(s % 8), 26'd0});
      reg_write(REG_TABLE_CMD, 32'h1);
    end
    reg_write(REG_TABLE_CMD, 32'h0);
    reg_read(REG_TABLE_RDATA_LO, low);
    reg_read(REG_TABLE_RDATA_HI, high);
    expect_value("bounds word of the last slot", {high, low}, {2'b00, 1'b1, 3'((tasks - 1) % 8), 26'd0, 32'd1});
  endtask

  // Activations and starts first, then every finish, so the finishes leave the merge in consecutive slots. Core 7
  // stays silent, so the minimum rule holds them all.
  task automatic queue_violations(int tasks, logic [31:0] timestamp);
    for (int s = 0; s < tasks; s++) begin
      send(s % 7, 64 + s, EV_ACTIVATE, timestamp + s);
      send(s % 7, 64 + s, EV_START, timestamp + s);
      while (beats.size() > 8)
        @(posedge trace_clk);
    end
    for (int s = 0; s < tasks; s++) begin
      send(s % 7, 64 + s, EV_FINISH, timestamp + 256 + s);
      while (beats.size() > 8)
        @(posedge trace_clk);
    end
    for (int c = 0; c < 7; c++)
      send(c, 0, EV_SYNC, timestamp + 1024);
    wait_beats();
  endtask

  task automatic trigger_round(int round, logic mbist, int tasks, real phase, real sync_delay,
                               inout logic [31:0] timestamp, inout int high_at_update, inout int high_between);
    real start;
    real distance;
    logic at_update;
    string what;

    queue_violations(tasks, timestamp);
    #500.0;
    expect_value($sformatf("round %0d: trig_out with core 7 silent", round), trig_out, 8'h00);

    // the packet starts at a ring_clk edge that lies the given time after a trig_clk rising edge, within a quarter period
    for (int i = 0; i < 64; i++) begin
      @(posedge ring_clk);
      distance = $realtime + 40.0 - trig_rise_last;
      while (distance >= 2.0 * clk_rise_period)
        distance -= 2.0 * clk_rise_period;
      if (distance >= phase && distance < phase + 0.5 * clk_rise_period)
        break;
    end
    start = $realtime;
    trig_reset_changes = 0;
    trig_low_from = 0.0;
    what = mbist ? "MBIST start" : "core reset";

    // core 7's sync releases the events while the write takes effect
    fork
      if (mbist)
        reg_write(REG_MBIST_CTRL, 32'h1);
      else
        reg_write(REG_CTRL, 32'h0000_0103);
      begin
        @(posedge ring_clk);
        #(sync_delay);
        send(7, 0, EV_SYNC, timestamp + 1024);
      end
    join
    if (mbist) begin
      logic [31:0] status;
      status = 32'h0;
      for (int i = 0; i < 400 && status[1] !== 1'b1; i++) begin
        #2000.0;
        reg_read(REG_MBIST_STATUS, status);
      end
      expect_value($sformatf("round %0d: MBIST_STATUS at the end", round), status, 32'h2);
    end else begin
      #1000.0;
      reg_write(REG_CTRL, 32'h0000_0003);
    end
    wait_core_ready();

    checks++;
    if (core_reset_fall < start) begin
      fail($sformatf("round %0d: the %s never reset the core", round, what));
      return;
    end
    distance = trig_rise_after_reset - core_reset_fall;
    at_update = distance > 1.5 * clk_rise_period - 0.05 && distance < 1.5 * clk_rise_period + 0.05;
    if (pins_at_reset != 8'h00) begin
      if (at_update)
        high_at_update++;
      else
        high_between++;
    end
    if (pins_at_reset != 8'h00 && trig_low_from > 0.0)
      $display("trigger round %0d: %s at %0.1f ns, %s, trig_out %b before it and low from %0.1f ns, %0d pin changes in the reset",
               round, what, core_reset_fall, at_update ? "an update edge" : "between update edges", pins_at_reset,
               trig_low_from, trig_reset_changes);
    else if (pins_at_reset != 8'h00)
      $display("trigger round %0d: %s at %0.1f ns, %s, trig_out %b before it and never low in the reset",
               round, what, core_reset_fall, at_update ? "an update edge" : "between update edges", pins_at_reset);
    else
      $display("trigger round %0d: %s at %0.1f ns, %s, trig_out low before it, %0d pin changes in the reset",
               round, what, core_reset_fall, at_update ? "an update edge" : "between update edges", trig_reset_changes);
    timestamp += 32'h1000;
  endtask

  task automatic case_trig_out_core_reset();
    int tasks;
    int rounds;
    int mbist_rounds;
    int high_at_update;
    int high_between;
    real sync_delay;
    real delay_step;
    logic [31:0] timestamp;
    tasks = 60;
    rounds = 8;
    mbist_rounds = 2;
    void'($value$plusargs("tasks=%d", tasks));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("mbist_rounds=%d", mbist_rounds));
    power_up();
    expect_value("state probes bound", state_probes, 1);
    reg_write(REG_HOLDOFF, 32'h7FFF_FFFF);
    reg_write(REG_QUIET_LIMIT, 32'h0);
    reg_write(REG_CTRL, 32'h0000_0003);
    set_up_slots(tasks);

    // The write takes effect about 69 ring_clk cycles after the packet starts, and the finishes reach the pins
    // from about 250 to 250 + 2 x tasks core cycles after core 7's sync.
    sync_delay = 2760.0 - (250.0 + tasks) * clk_rise_period;
    delay_step = 0.5 * tasks * clk_rise_period;
    void'($value$plusargs("sync_delay_ns=%f", sync_delay));
    void'($value$plusargs("delay_step_ns=%f", delay_step));

    timestamp = 32'h0200_0000;
    high_at_update = 0;
    high_between = 0;
    trig_watch = 1'b1;
    for (int r = 0; r < rounds; r++)
      trigger_round(r, 1'b0, tasks, (r % 4) * 0.5 * clk_rise_period, sync_delay + ((r / 4) % 2 ? delay_step : -delay_step),
                    timestamp, high_at_update, high_between);
    expect_true("a core reset met a high pin at an update edge", high_at_update > 0);
    expect_true("a core reset met a high pin between update edges", high_between > 0);

    // MBIST clears the monitor and bounds tables, so each further round sets them up again
    for (int r = 0; r < mbist_rounds; r++) begin
      if (r > 0)
        set_up_slots(tasks);
      trigger_round(rounds + r, 1'b1, tasks, (r % 2) * clk_rise_period, sync_delay, timestamp, high_at_update,
                    high_between);
    end
    trig_watch = 1'b0;
    $display("trigger rounds: %0d tasks, %0d core reset and %0d MBIST rounds, a high pin met at an update edge %0d times and between update edges %0d times",
             tasks, rounds, mbist_rounds, high_at_update, high_between);
  endtask

  initial begin
    int seed;
    errors = 0;
    checks = 0;
    race_core = -1;
    race_hits = 0;
    streaming = 1'b0;
    one_clock = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    trace_ctl = 2'b00;
    trace_data = 32'h0;
    ring_in = 1'b0;
    ring_in_frame = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("case=%s", name))
      name = "none";
    $display("case %s, seed %0d", name, seed);

    case (name)
      "mbist": case_mbist();
      "parity_errors": case_parity_errors();
      "fifo_lost": case_fifo_lost();
      "queue_full_race": case_queue_full_race();
      "mbist_settle": case_mbist_settle();
      "reset_pulses": case_reset_pulses();
      "capture_reset": case_capture_reset();
      "quiet_flush_end": case_quiet_flush_end();
      "trig_out_core_reset": case_trig_out_core_reset();
      default: fail($sformatf("unknown case %s", name));
    endcase
    finish_run();
  end

endmodule
