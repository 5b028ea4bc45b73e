`timescale 1ns / 1ps

// edge times and deposits shared by the bench and the views bound into the design
package drop_alert_view;
  localparam int FULL_CORE = 3;

  string source = "";
  int registers = 0;
  real trigger_enable_change = -1.0;
  real drop_alert_change = -1.0;
  real drop_start = -1.0;

  event deposit;
  logic [31:0] deposit_value;
  int deposited_bits = 0;
  string deposit_method = "";
endpackage

module drop_alert_tb;

  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_HOLDOFF = 16'h00C;
  localparam logic [15:0] REG_QUIET_LIMIT = 16'h010;
  localparam logic [15:0] REG_MBIST_CTRL = 16'h014;
  localparam logic [15:0] REG_MBIST_STATUS = 16'h018;
  localparam logic [15:0] REG_MSG_COUNT = 16'h020;
  localparam logic [15:0] REG_FORMAT_ERRORS = 16'h024;
  localparam logic [15:0] REG_FRAMING_ERRORS = 16'h028;
  localparam logic [15:0] REG_DROPS = 16'h030;
  localparam logic [15:0] REG_VIOLATIONS = 16'h040;
  localparam logic [15:0] REG_DROPS_CORE = 16'h060;
  localparam logic [15:0] REG_QUEUE_LEVEL = 16'h080;
  localparam logic [15:0] REG_MONITOR = 16'h100;
  localparam logic [15:0] REG_TABLE_ADDR = 16'h200;
  localparam logic [15:0] REG_TABLE_WDATA_LO = 16'h204;
  localparam logic [15:0] REG_TABLE_WDATA_HI = 16'h208;
  localparam logic [15:0] REG_TABLE_CMD = 16'h20C;

  localparam logic [31:0] CHIP_ID = 32'h4852_4131;
  localparam logic [31:0] MERGE = 32'h1;
  localparam logic [31:0] TRIGGER = 32'h2;
  localparam logic [31:0] ALERT = 32'h4;
  localparam logic [31:0] CORE_RESET = 32'h100;

  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] ST_DONE = 2'b01;

  localparam int EV_ACTIVATE = 1;
  localparam int EV_START = 2;
  localparam int EV_FINISH = 5;
  localparam int EV_SYNC = 6;
  localparam int TBL_BOUNDS = 5;

  // the core whose queue is kept full, and the messages that certainly fill it
  localparam int FULL_CORE = drop_alert_view::FULL_CORE;
  localparam int FILL_MESSAGES = 262;
  localparam real LATENCY_BOUND = 175.0;
  localparam real TRACE_PERIOD = 10.0;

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

  // clocks
  real clk_period;
  logic clk_held;
  logic one_clock;
  logic trace_clk_free;
  logic ring_clk_free;

  // a held clock finishes its high phase and then stays low
  initial begin
    clk_period = 7.299;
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
    forever #(TRACE_PERIOD / 2.0) trace_clk_free = ~trace_clk_free;
  end

  initial begin
    ring_clk_free = 1'b0;
    #3.11;
    forever #20.0 ring_clk_free = ~ring_clk_free;
  end

  // in test mode the chip runs every domain on clk, and the host follows it
  assign trace_clk = one_clock ? clk : trace_clk_free;
  assign ring_clk = one_clock ? clk : ring_clk_free;

  // trigger pins: high samples at trig_clk, the edges at which pin 7 was high, and its longest high run
  logic watching;
  logic timing_checks;
  logic pins_low;
  int highs [8];
  int expected_highs [8];
  real pin7_times [$];
  int run_length;
  int longest_run;
  real last_trig_rise;

  always @(posedge trig_clk) begin
    last_trig_rise = $realtime;
    if (watching) begin
      if ($isunknown(trig_out)) begin
        fail($sformatf("trig_out is %b at a trig_clk rising edge", trig_out));
      end else begin
        for (int p = 0; p < 8; p++)
          if (trig_out[p])
            highs[p]++;
        if (trig_out[7]) begin
          pin7_times.push_back($realtime);
          run_length++;
          if (run_length > longest_run)
            longest_run = run_length;
        end else begin
          run_length = 0;
        end
      end
    end
  end

  // trig_out may change only 1.5 core cycles before a rising edge of trig_clk
  always @(trig_out) begin
    if (pins_low && trig_out !== 8'h00)
      fail($sformatf("trig_out rose to %b where every pin must stay low", trig_out));
    if (timing_checks && rst_n === 1'b1)
      if (trig_clk !== 1'b1 || $realtime - last_trig_rise > 0.5 * clk_period + 0.05)
        fail("trig_out changed away from its update edge");
  end

  task automatic hold_pins_low(string what);
    pins_low = 1'b1;
    expect_value({"trig_out ", what}, trig_out, 8'h00);
  endtask

  // latency of each drop that can be paired with its pulse
  real worst_latency;
  real best_latency;
  int latencies;

  function automatic void record_latency(string what, real latency);
    checks++;
    if (latency <= 0.0 || latency > LATENCY_BOUND)
      fail($sformatf("%s: trig_out[7] high %0.2f ns after beat 1 was sampled, bound %0.0f ns", what, latency, LATENCY_BOUND));
    if (latency > worst_latency)
      worst_latency = latency;
    if (latency < best_latency)
      best_latency = latency;
    latencies++;
  endfunction

  task automatic finish_run();
    if (checks == 0)
      fail("no check was made");
    for (int p = 0; p < 7; p++)
      expect_value($sformatf("high samples of trig_out[%0d] over the case", p), highs[p], expected_highs[p]);
    $display("alert pins: high samples on trig_out[7:0] %0d %0d %0d %0d %0d %0d %0d %0d",
             highs[7], highs[6], highs[5], highs[4], highs[3], highs[2], highs[1], highs[0]);
    if (latencies != 0)
      $display("alert latency: worst %0.2f ns, best %0.2f ns over %0d drops, bound %0.0f ns",
               worst_latency, best_latency, latencies, LATENCY_BOUND);
    $display("case %s: %0d checks, %0d failures", name, checks, errors);
    if (errors != 0) begin
      $error("case %s failed", name);
      $display("CASE FAIL");
    end else begin
      $display("CASE PASS");
    end
    $finish;
  endtask

  initial begin
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog expired");
    finish_run();
  end

  // trace port, one beat per trace_clk cycle, launched 2 ns after the edge
  logic [33:0] beats [$];
  real beat1_times [$];

  always @(posedge trace_clk) begin
    if (trace_ctl == 2'b10)
      beat1_times.push_back($realtime);
    #2.0;
    if (beats.size() != 0)
      {trace_ctl, trace_data} = beats.pop_front();
    else
      {trace_ctl, trace_data} = 34'h0;
  end

  logic [31:0] core_time [8];

  task automatic send(int core, int task_id, int code, logic [31:0] timestamp);
    beats.push_back({2'b01, 17'h0, core[2:0], code[3:0], task_id[7:0]});
    beats.push_back({2'b10, timestamp});
  endtask

  task automatic wait_beats();
    while (beats.size() != 0 || trace_ctl != 2'b00)
      @(posedge trace_clk);
    @(posedge trace_clk);
  endtask

  // messages of one core back to back, the port's peak rate
  task automatic burst(int core, int count);
    for (int i = 0; i < count; i++) begin
      core_time[core] += 8;
      send(core, 200, EV_START, core_time[core]);
      while (beats.size() > 4)
        @(posedge trace_clk);
    end
  endtask

  // the first message's beat 0 sampled at the first trace_clk edge at or after the moment
  task automatic burst_from(real moment, int core, int count);
    @(posedge trace_clk);
    while ($realtime + TRACE_PERIOD < moment)
      @(posedge trace_clk);
    burst(core, count);
  endtask

  // dropped events of the full core until stopped, ending on a whole message
  logic streaming;

  task automatic stream();
    streaming = 1'b1;
    while (streaming)
      burst(FULL_CORE, 1);
  endtask

  task automatic start_stream();
    fork
      stream();
    join_none
    #0;
  endtask

  task automatic stop_stream();
    streaming = 1'b0;
    wait_beats();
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
  event frame_sent;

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
        reply_bits++;
      end else if (reply_bits != 0) begin
        break;
      end else begin
        idle++;
      end
    end
  endtask

  // the first bit is sampled at the second rising edge of ring_clk after the call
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
        -> frame_sent;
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

  task automatic power_up();
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    #2100.0;
    wait_core_ready();
    watching = 1'b1;
    timing_checks = !test_mode;
  endtask

  // tables
  function automatic logic [63:0] bounds_word(int response, int pin);
    logic [63:0] word;
    word = 0;
    word[23:0] = response[23:0];
    word[52:48] = 5'd4;
    word[57:53] = 5'd4;
    word[60:58] = pin[2:0];
    word[61] = 1'b1;
    return word;
  endfunction

  task automatic table_write(int table_id, int index, logic [63:0] word);
    reg_write(REG_TABLE_ADDR, {21'd0, 3'(table_id), 8'(index)});
    reg_write(REG_TABLE_WDATA_LO, word[31:0]);
    reg_write(REG_TABLE_WDATA_HI, word[63:32]);
    reg_write(REG_TABLE_CMD, 32'h1);
  endtask

  // the full core's queue filled with the merge stopped or held back
  task automatic fill_queue(string what);
    burst(FULL_CORE, FILL_MESSAGES);
    wait_beats();
    #400.0;
    reg_expect({what, ": QUEUE_LEVEL of the full core"}, REG_QUEUE_LEVEL + 16'(4 * FULL_CORE), 256);
  endtask

  function automatic int pin7_since(int first);
    return pin7_times.size() - first;
  endfunction

  // a burst of events into the full queue, every one dropped, judged at DROPS and at the pins
  task automatic drop_burst(string what, int count, logic pulses_expected);
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    int first_sample;
    int first_beat;
    int others [7];
    int pulses;
    logic held;
    reg_read(REG_DROPS, drops_before);
    for (int p = 0; p < 7; p++)
      others[p] = highs[p];
    first_sample = pin7_times.size();
    first_beat = beat1_times.size();
    run_length = 0;
    longest_run = 0;
    held = pins_low;
    if (!pulses_expected)
      hold_pins_low({what, ", drops alone"});

    burst(FULL_CORE, count);
    wait_beats();
    #400.0;
    pins_low = held;

    reg_read(REG_DROPS, drops_after);
    pulses = pin7_since(first_sample);
    expect_value({what, ": events dropped"}, drops_after - drops_before, count);
    for (int p = 0; p < 7; p++)
      expect_value($sformatf("%s: high samples of trig_out[%0d]", what, p), highs[p] - others[p], 0);
    if (!pulses_expected) begin
      expect_value({what, ": high samples of trig_out[7]"}, pulses, 0);
      $display("alert %s: %0d drops at the port's peak, trig_out[7] high at %0d trig_clk edges", what, drops_after - drops_before, pulses);
      return;
    end

    // Messages 20 ns apart reach the core at least two core cycles apart, so
    // each drop has a trig_clk period of its own and the k-th high edge is the
    // k-th drop's.
    expect_value({what, ": high samples of trig_out[7]"}, pulses, count);
    expect_true($sformatf("%s: trig_out[7] high through consecutive trig_clk periods (longest run %0d)", what, longest_run),
                longest_run >= 2);
    if (pulses == count)
      for (int k = 0; k < count; k++)
        record_latency(what, pin7_times[first_sample + k] - beat1_times[first_beat + k]);
    $display("alert %s: %0d drops at the port's peak, trig_out[7] high at %0d trig_clk edges, longest run %0d",
             what, drops_after - drops_before, pulses, longest_run);
  endtask

  // one dropped event with the port idle, timed from the edge that samples its beat 1
  task automatic isolated_drop(string what);
    int first_sample;
    int first_beat;
    real sample_time;
    real latency;
    first_sample = pin7_times.size();
    first_beat = beat1_times.size();
    burst(FULL_CORE, 1);
    wait (beat1_times.size() > first_beat);
    sample_time = beat1_times[first_beat];
    latency = -1.0;
    for (int i = 0; i < 40 && latency < 0.0; i++) begin
      @(posedge trig_clk);
      #0.01;
      if (pin7_times.size() > first_sample)
        latency = pin7_times[first_sample] - sample_time;
    end
    #300.0;
    if (latency < 0.0)
      fail($sformatf("%s: trig_out[7] never high", what));
    else
      record_latency(what, latency);
    expect_value({what, ": high samples of trig_out[7]"}, pin7_since(first_sample), 1);
  endtask

  // the port's peak with the alert on, off, and with the trigger pins off
  task automatic case_rate();
    int first_sample;
    int pulses;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    int bunched;
    power_up();
    reg_write(REG_CTRL, TRIGGER);
    fill_queue("alert off");
    drop_burst("with CTRL 0x2", 64, 1'b0);

    reg_write(REG_CTRL, TRIGGER | ALERT);
    reg_expect("CTRL with the alert on", REG_CTRL, TRIGGER | ALERT);
    drop_burst("with CTRL 0x6", 96, 1'b1);

    // Seven messages written while clk runs at a tenth of its rate wait in the
    // crossing FIFO, and are dropped in consecutive core cycles once it is back.
    bunched = 7;
    reg_read(REG_DROPS, drops_before);
    first_sample = pin7_times.size();
    timing_checks = 1'b0;
    @(negedge clk);
    clk_period = 72.99;
    repeat (2)
      @(posedge clk);
    burst(FULL_CORE, bunched);
    wait_beats();
    @(negedge clk);
    clk_period = 7.299;
    #1000.0;
    timing_checks = 1'b1;
    reg_read(REG_DROPS, drops_after);
    pulses = pin7_since(first_sample);
    expect_value("drops in consecutive core cycles", drops_after - drops_before, bunched);
    expect_true($sformatf("%0d drops in consecutive core cycles gave %0d high samples, expected %0d to %0d",
                          bunched, pulses, (bunched + 1) / 2, bunched - 1),
                pulses >= (bunched + 1) / 2 && pulses < bunched);
    $display("alert on in one trig_clk period: %0d drops out of the FIFO in consecutive core cycles, trig_out[7] high at %0d trig_clk edges",
             drops_after - drops_before, pulses);

    reg_write(REG_CTRL, ALERT);
    drop_burst("with CTRL 0x4", 64, 1'b0);
    reg_write(REG_CTRL, TRIGGER);
    drop_burst("with CTRL 0x2 again", 64, 1'b0);
    reg_write(REG_CTRL, TRIGGER | ALERT);
    drop_burst("with CTRL 0x6 again", 32, 1'b1);

    // discarded beats and messages for the full core raise no alert
    reg_read(REG_DROPS, drops_before);
    hold_pins_low("on trace errors with the alert on");
    core_time[FULL_CORE] += 8;
    beats.push_back({2'b11, 32'h0});
    beats.push_back({2'b10, core_time[FULL_CORE]});
    beats.push_back({2'b01, 11'h001, 6'h0, 3'(FULL_CORE), 4'(EV_START), 8'd200});
    beats.push_back({2'b10, core_time[FULL_CORE]});
    beats.push_back({2'b01, 17'h0, 3'(FULL_CORE), 4'd0, 8'd200});
    beats.push_back({2'b10, core_time[FULL_CORE]});
    beats.push_back({2'b01, 17'h0, 3'(FULL_CORE), 4'd9, 8'd200});
    beats.push_back({2'b10, core_time[FULL_CORE]});
    wait_beats();
    #400.0;
    pins_low = 1'b0;
    reg_expect("FRAMING_ERRORS after the error beats", REG_FRAMING_ERRORS, 2);
    reg_expect("FORMAT_ERRORS after the error messages", REG_FORMAT_ERRORS, 3);
    reg_expect("DROPS after the error beats", REG_DROPS, drops_before);
    $display("alert on trace errors: 2 framing and 3 format errors for the full core, trig_out low");

    reg_read(REG_DROPS, drops_after);
    reg_expect("DROPS_CORE of the full core", REG_DROPS_CORE + 16'(4 * FULL_CORE), drops_after);
  endtask

  // single drops at phases spread over the trig_clk period
  task automatic case_latency();
    int rounds;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    rounds = 48;
    void'($value$plusargs("rounds=%d", rounds));
    power_up();
    reg_write(REG_CTRL, TRIGGER | ALERT);
    fill_queue("latency");
    reg_read(REG_DROPS, drops_before);
    for (int k = 0; k < rounds; k++) begin
      #(200.0 + 0.913 * k);
      isolated_drop($sformatf("single drop %0d", k));
    end
    reg_read(REG_DROPS, drops_after);
    expect_value("single drops counted", drops_after - drops_before, rounds);
  endtask

  // a finish of the task in the slot, safe when it arrives, with the other cores synchronized past it
  logic [31:0] finish_base;

  task automatic violation(int core, int task_id, output real sample_time);
    int first_beat;
    finish_base += 32'h2000;
    for (int c = 0; c < 8; c++)
      if (c != core && c != FULL_CORE) begin
        core_time[c] = finish_base + 32'h1000;
        send(c, 0, EV_SYNC, core_time[c]);
      end
    send(core, task_id, EV_ACTIVATE, finish_base);
    send(core, task_id, EV_START, finish_base + 8);
    wait_beats();
    #800.0;
    first_beat = beat1_times.size();
    send(core, task_id, EV_FINISH, finish_base + 32'h40);
    core_time[core] = finish_base + 32'h40;
    wait (beat1_times.size() > first_beat);
    sample_time = beat1_times[first_beat];
  endtask

  task automatic violation_alone(string what, int pin, int core, int task_id, logic pin_on);
    int first_sample;
    int pin_before;
    real sample_time;
    first_sample = pin7_times.size();
    pin_before = highs[pin];
    violation(core, task_id, sample_time);
    wait_beats();
    #400.0;
    if (pin != 7)
      expect_value($sformatf("%s: high samples of trig_out[7]", what), pin7_since(first_sample), 0);
    if (!pin_on) begin
      expect_value($sformatf("%s: high samples of trig_out[%0d]", what, pin), highs[pin] - pin_before, 0);
      return;
    end
    expect_value($sformatf("%s: high samples of trig_out[%0d]", what, pin), highs[pin] - pin_before, 1);
    expected_highs[pin] += pin < 7 ? 1 : 0;
    if (pin == 7 && pin7_since(first_sample) == 1)
      $display("alert shared %s: trig_out[7] high %0.2f ns after the finish's beat 1", what, pin7_times[first_sample] - sample_time);
  endtask

  // a violation on pin 7 with drops behind it, the drops shifted by one trace_clk cycle each round
  task automatic violation_with_drops(string what, int rounds, int count, logic [31:0] ctrl, output int merged, output int apart);
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    int first_sample;
    int pulses;
    int low;
    int high;
    real sample_time;
    merged = 0;
    apart = 0;
    for (int r = 0; r < rounds; r++) begin
      reg_read(REG_DROPS, drops_before);
      first_sample = pin7_times.size();
      violation(0, 20, sample_time);
      repeat (r)
        @(posedge trace_clk);
      burst(FULL_CORE, count);
      wait_beats();
      #400.0;
      reg_read(REG_DROPS, drops_after);
      pulses = pin7_since(first_sample);
      expect_value($sformatf("%s round %0d: events dropped", what, r), drops_after - drops_before, count);
      if (ctrl == (MERGE | TRIGGER | ALERT)) begin
        low = count;
        high = count + 1;
      end else if (ctrl == (MERGE | TRIGGER)) begin
        low = 1;
        high = 1;
      end else begin
        low = 0;
        high = 0;
      end
      expect_true($sformatf("%s round %0d: trig_out[7] high at %0d trig_clk edges, expected %0d to %0d", what, r, pulses, low, high),
                  pulses >= low && pulses <= high);
      if (low != high && pulses == low)
        merged++;
      else if (low != high && pulses == high)
        apart++;
    end
  endtask

  task automatic case_shared();
    int merged;
    int apart;
    real sample_time;
    power_up();
    reg_write(REG_CTRL, TRIGGER | ALERT);
    reg_write(REG_HOLDOFF, 32'h7FFF_FFFF);
    reg_write(REG_QUIET_LIMIT, 32'h0);
    reg_write(REG_MONITOR + 16'(4 * 5), {23'h0, 1'b1, 8'd20});
    reg_write(REG_MONITOR + 16'(4 * 6), {23'h0, 1'b1, 8'd21});
    table_write(TBL_BOUNDS, 5, bounds_word(1, 7));
    table_write(TBL_BOUNDS, 6, bounds_word(1, 2));

    // The full core's timestamps lie far ahead of every other core's, so its
    // events stay queued once the merge runs.
    core_time[FULL_CORE] = 32'h4000_0000;
    finish_base = 32'h1000_0000;
    fill_queue("shared");
    reg_write(REG_CTRL, MERGE | TRIGGER | ALERT);
    drop_burst("with the merge on", 32, 1'b1);

    violation_alone("bound of slot 5 broken", 7, 0, 20, 1'b1);
    violation_alone("bound of slot 6 broken", 2, 1, 21, 1'b1);
    violation_with_drops("slot 5 and drops", 8, 8, MERGE | TRIGGER | ALERT, merged, apart);
    $display("alert shared with slot 5 on pin 7: %0d rounds with its request in a drop's trig_clk period, %0d apart", merged, apart);
    expect_true("a violation and a drop in one trig_clk period gave one pulse in some round", merged >= 1);

    reg_write(REG_CTRL, MERGE | TRIGGER);
    violation_alone("slot 5 with the alert off", 7, 0, 20, 1'b1);
    drop_burst("with CTRL 0x3", 32, 1'b0);
    violation_with_drops("slot 5 and drops, alert off", 3, 8, MERGE | TRIGGER, merged, apart);

    reg_write(REG_CTRL, MERGE | ALERT);
    violation_alone("slot 5 with the trigger pins off", 7, 0, 20, 1'b0);
    violation_alone("slot 6 with the trigger pins off", 2, 1, 21, 1'b0);
    violation_with_drops("slot 5 and drops, trigger pins off", 3, 8, MERGE | ALERT, merged, apart);
    reg_expect("VIOLATIONS", REG_VIOLATIONS, 2 + 8 + 1 + 3 + 2 + 3);
    reg_expect("QUEUE_LEVEL of the full core at the end", REG_QUEUE_LEVEL + 16'(4 * FULL_CORE), 256);
  endtask

  // CTRL bit 2 written and read back, kept by a core reset that does not write CTRL, cleared by rst_n
  task automatic case_register();
    logic [31:0] status;
    logic [31:0] original;
    logic [31:0] revision;
    power_up();
    reg_expect("ID", REG_ID, CHIP_ID);

    // the revision check of software: CTRL read, written back with bit 2, read again, then restored
    reg_read(REG_CTRL, original);
    expect_value("CTRL after rst_n", original, MERGE | TRIGGER);
    reg_write(REG_CTRL, original | ALERT);
    reg_read(REG_CTRL, revision);
    expect_value("CTRL written back with bit 2", revision, original | ALERT);
    reg_write(REG_CTRL, original);
    reg_expect("CTRL restored", REG_CTRL, original);
    $display("register CTRL 0x%0h, 0x%0h with bit 2 written, so bit 2 reads %0d", original, revision, revision[2]);

    reg_write(REG_CTRL, MERGE | TRIGGER | ALERT);
    reg_expect("CTRL written 0x7", REG_CTRL, MERGE | TRIGGER | ALERT);
    reg_write(REG_CTRL, ALERT);
    reg_expect("CTRL written 0x4", REG_CTRL, ALERT);
    reg_write(REG_CTRL, 32'h0000_00FC);
    reg_expect("CTRL written 0xFC, bits 7:3 unlisted", REG_CTRL, ALERT);
    reg_write(REG_CTRL, 32'hFFFF_FC03);
    reg_expect("CTRL written 0xFFFFFC03, bits 31:10 unlisted", REG_CTRL, MERGE | TRIGGER);
    reg_expect("ID after the CTRL writes", REG_ID, CHIP_ID);
    reg_expect("STATUS after the CTRL writes", REG_STATUS, 32'h0);

    // MBIST resets the core with CTRL untouched, in mid-alert
    reg_write(REG_CTRL, TRIGGER | ALERT);
    fill_queue("before MBIST");
    drop_burst("before MBIST", 32, 1'b1);
    start_stream();
    #1000.0;
    timing_checks = 1'b0;
    reg_write(REG_MBIST_CTRL, 32'h1);
    hold_pins_low("during MBIST");
    reg_expect("CTRL during MBIST", REG_CTRL, TRIGGER | ALERT);
    stop_stream();
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_MBIST_STATUS, status);
      if (status[1])
        break;
      #2000.0;
    end
    expect_value("MBIST_STATUS at the end", status, 32'h2);
    wait_core_ready();
    pins_low = 1'b0;
    timing_checks = 1'b1;
    reg_expect("CTRL after MBIST", REG_CTRL, TRIGGER | ALERT);
    fill_queue("after MBIST");
    reg_expect("MSG_COUNT after MBIST, first message just after STATUS read 0", REG_MSG_COUNT, FILL_MESSAGES);
    reg_expect("FRAMING_ERRORS after MBIST", REG_FRAMING_ERRORS, 0);
    drop_burst("after MBIST, CTRL not written", 32, 1'b1);

    // rst_n clears the bit, and drops then raise nothing
    timing_checks = 1'b0;
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    #2100.0;
    wait_core_ready();
    timing_checks = 1'b1;
    reg_expect("CTRL after a second rst_n", REG_CTRL, MERGE | TRIGGER);
    reg_write(REG_CTRL, TRIGGER);
    fill_queue("after rst_n");
    drop_burst("after rst_n", 32, 1'b0);
  endtask

  // the core reset alone and rst_n alone in mid-alert, each followed by an access at its first certain moment
  task automatic case_resets();
    int first_sample;
    int release_sample;
    real release_time;
    logic [31:0] count;
    logic [31:0] status;
    power_up();
    reg_write(REG_CTRL, TRIGGER | ALERT);
    fill_queue("before the core reset");

    // core reset
    first_sample = pin7_times.size();
    start_stream();
    #1500.0;
    expect_true("trig_out[7] pulsed before the core reset", pin7_since(first_sample) > 0);
    timing_checks = 1'b0;
    reg_write(REG_CTRL, CORE_RESET | TRIGGER | ALERT);
    hold_pins_low("in the core reset");
    reg_read(REG_STATUS, status);
    expect_value("STATUS bit 0 in the core reset", status[0], 1'b1);
    reg_expect("CTRL in the core reset", REG_CTRL, CORE_RESET | TRIGGER | ALERT);
    stop_stream();
    #2000.0;
    release_time = 0.0;
    fork
      begin
        reg_write(REG_CTRL, TRIGGER | ALERT);
        reg_expect("CTRL in the first packet after the core reset", REG_CTRL, TRIGGER | ALERT);
      end
      begin
        @(frame_sent);
        release_time = $realtime;
        release_sample = pin7_times.size();
        pins_low = 1'b0;
        burst_from(release_time + 2603.0, FULL_CORE, FILL_MESSAGES);
      end
    join
    wait_beats();
    wait_core_ready();
    timing_checks = 1'b1;
    reg_expect("MSG_COUNT after the core reset, first message 2.6 us after the last bit", REG_MSG_COUNT, FILL_MESSAGES);
    reg_expect("FRAMING_ERRORS after the core reset", REG_FRAMING_ERRORS, 0);
    reg_expect("QUEUE_LEVEL after the core reset", REG_QUEUE_LEVEL + 16'(4 * FULL_CORE), 256);
    reg_read(REG_DROPS, count);
    expect_value("high samples of trig_out[7] in the refill after the core reset", pin7_since(release_sample), count);
    drop_burst("after the core reset", 48, 1'b1);
    $display("reset core: CTRL bit 2 kept, trig_out low in the reset, first message taken 2.6 us after the releasing packet");

    // rst_n
    first_sample = pin7_times.size();
    start_stream();
    #1500.0;
    expect_true("trig_out[7] pulsed before rst_n", pin7_since(first_sample) > 0);
    timing_checks = 1'b0;
    rst_n = 1'b0;
    streaming = 1'b0;
    beats.delete();
    {trace_ctl, trace_data} = 34'h0;
    #1.0;
    hold_pins_low("in chip reset");
    #199.0;
    rst_n = 1'b1;
    release_time = $realtime;

    // pin 7 stays low from here, as drops no longer alert
    fork
      begin
        @(posedge ring_clk);
        while ($realtime < release_time + 5.0)
          @(posedge ring_clk);
        reg_expect("CTRL in the packet at the third ring_clk edge after rst_n", REG_CTRL, MERGE | TRIGGER);
      end
      burst_from(release_time + 2005.0, FULL_CORE, FILL_MESSAGES + 32);
    join
    wait_beats();
    #400.0;
    wait_core_ready();
    timing_checks = 1'b1;
    reg_expect("MSG_COUNT after rst_n, first message 2.0 us after its rise", REG_MSG_COUNT, FILL_MESSAGES + 32);
    reg_expect("FRAMING_ERRORS after rst_n", REG_FRAMING_ERRORS, 0);
    reg_read(REG_DROPS, count);
    expect_true($sformatf("drops after rst_n with the alert cleared (%0d)", count), count >= 32);
    pins_low = 1'b0;
    $display("reset chip: CTRL 0x%0h at the third ring_clk edge, %0d drops with trig_out[7] low", MERGE | TRIGGER, count);

    reg_write(REG_CTRL, MERGE | TRIGGER | ALERT);
    drop_burst("after rst_n, alert written again", 32, 1'b1);
  endtask

  // test mode: rst_n drives the core reset directly, and the clock is held low around it as in a capture cycle
  task automatic case_capture();
    int first_sample;
    int first_beat;
    int rises;
    int highs_before [8];
    one_clock = 1'b1;
    test_mode = 1'b1;
    clk_period = 40.0;
    power_up();
    for (int offset = 0; offset < 2; offset++) begin
      reg_write(REG_CTRL, TRIGGER | ALERT);
      fill_queue($sformatf("capture %0d", offset));
      first_sample = pin7_times.size();
      start_stream();
      repeat (40)
        @(posedge clk);
      expect_true($sformatf("capture %0d: trig_out[7] pulsed before the reset", offset), pin7_since(first_sample) > 0);

      // hold after the edge that samples a beat 1, or the one after it
      first_beat = beat1_times.size();
      wait (beat1_times.size() > first_beat);
      repeat (offset)
        @(posedge clk);
      clk_held = 1'b1;
      @(negedge clk);
      #5.0;
      rst_n = 1'b0;
      streaming = 1'b0;
      beats.delete();
      {trace_ctl, trace_data} = 34'h0;
      #1.0;
      hold_pins_low($sformatf("capture %0d: in reset with the clock held", offset));
      #199.0;
      rst_n = 1'b1;
      #5.0;
      clk_held = 1'b0;
      for (int p = 0; p < 8; p++)
        highs_before[p] = highs[p];
      repeat (60)
        @(posedge clk);
      pins_low = 1'b0;
      wait_core_ready();
      reg_expect($sformatf("capture %0d: CTRL after the reset", offset), REG_CTRL, MERGE | TRIGGER);
      rises = 0;
      for (int p = 0; p < 8; p++)
        rises += highs[p] - highs_before[p];
      expect_value($sformatf("capture %0d: high samples on every pin after the reset", offset), rises, 0);
      $display("reset capture %0d: clock held %0d edges after a beat 1, %0d high samples after the reset", offset, offset, rises);
    end
  endtask

  // CTRL written against one drop, the write's take edge placed from two clk edges before the drop pulse starts
  // to two edges after it ends, counted from the edge at which the pulse starts
  localparam int FIRST_OFFSET = -2;
  localparam int LAST_OFFSET = 3;

  // Beat 0 queued this long after the ring edge that starts the write puts
  // the drop pulse near the take edge. Each trial then moves it by as many
  // clk periods as the last one missed its edge by.
  localparam real DROP_DELAY = 2760.0;

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic string signed_offset(int offset);
    return offset > 0 ? $sformatf("+%0d", offset) : $sformatf("%0d", offset);
  endfunction

  task automatic write_trial(logic [31:0] old_value, logic [31:0] new_value, logic alert_bit, real delay,
                             output int offset, output int pulses, output logic timed);
    real start;
    real take;
    real rise;
    real edges;
    int first_sample;
    reg_write(REG_CTRL, old_value);
    #300.0;
    first_sample = pin7_times.size();
    @(posedge ring_clk);
    start = $realtime;
    fork
      reg_write(REG_CTRL, new_value);
      begin
        #(delay);
        burst(FULL_CORE, 1);
      end
    join
    wait_beats();
    #400.0;

    pulses = pin7_since(first_sample);
    take = alert_bit ? drop_alert_view::drop_alert_change : drop_alert_view::trigger_enable_change;
    rise = drop_alert_view::drop_start;
    timed = take > start && rise > start;
    edges = (take - rise) / clk_period;
    offset = timed ? int'(edges) : 0;
    if (timed && (edges - offset > 0.05 || edges - offset < -0.05))
      fail($sformatf("CTRL changed %0.3f ns from the drop pulse, away from a clk edge", take - rise));
    $display("write trial: CTRL 0x%0h to 0x%0h, beat 0 queued at %0.1f ns, CTRL changed at %0.3f ns, drop pulse at %0.3f ns, edge %s, %0d high samples",
             old_value, new_value, delay, take - start, rise - start, signed_offset(offset), pulses);
  endtask

  task automatic case_write();
    string names [4];
    logic [31:0] old_values [4];
    logic [31:0] new_values [4];
    int trials [4][FIRST_OFFSET:LAST_OFFSET];
    int expected [4][FIRST_OFFSET:LAST_OFFSET];
    int seen [4][FIRST_OFFSET:LAST_OFFSET];
    int outside;
    int total;
    int offset;
    int pulses;
    int want;
    logic timed;
    logic [31:0] sampled;
    real delay;
    names = '{"drop_alert set", "drop_alert cleared", "trigger_enable set", "trigger_enable cleared"};
    old_values = '{TRIGGER, TRIGGER | ALERT, ALERT, TRIGGER | ALERT};
    new_values = '{TRIGGER | ALERT, TRIGGER, TRIGGER | ALERT, ALERT};
    outside = 0;
    total = 0;
    power_up();
    expect_value("CTRL bits and drop pulses found in the design", drop_alert_view::registers, 3);
    if (drop_alert_view::registers != 3)
      return;
    reg_write(REG_CTRL, TRIGGER);
    fill_queue("write");

    delay = DROP_DELAY;
    for (int d = 0; d < 4; d++) begin
      for (int o = FIRST_OFFSET; o <= LAST_OFFSET; o++) begin
        trials[d][o] = 0;
        expected[d][o] = 0;
        seen[d][o] = 0;
      end
      for (int target = FIRST_OFFSET; target <= LAST_OFFSET; target++) begin
        for (int attempt = 0; attempt < 8 && trials[d][target] == 0; attempt++) begin
          write_trial(old_values[d], new_values[d], d < 2, delay, offset, pulses, timed);
          total++;
          if (!timed) begin
            fail($sformatf("%s: the trial showed no CTRL change or no drop pulse", names[d]));
            break;
          end

          // a write at the pulse's first edge or before is sampled, one at its last edge or after is not
          sampled = offset <= 0 ? new_values[d] : old_values[d];
          want = (sampled & (TRIGGER | ALERT)) == (TRIGGER | ALERT) ? 1 : 0;
          expect_value($sformatf("%s, write edge %s from the drop pulse: high samples of trig_out[7]",
                                 names[d], signed_offset(offset)), pulses, want);
          if (offset >= FIRST_OFFSET && offset <= LAST_OFFSET) begin
            trials[d][offset]++;
            expected[d][offset] += want;
            seen[d][offset] += pulses;
          end else begin
            outside++;
          end
          delay += (offset - target) * clk_period;
        end
        if (trials[d][target] == 0)
          fail($sformatf("%s: no trial placed the write edge at %s", names[d], signed_offset(target)));
      end
      reg_expect($sformatf("CTRL after the trials of %s", names[d]), REG_CTRL, new_values[d]);
    end

    $display("alert write: edges timed by %s", drop_alert_view::source);
    $display("alert write: CTRL change             edge  trials  sampled  expected  seen");
    for (int d = 0; d < 4; d++)
      for (int o = FIRST_OFFSET; o <= LAST_OFFSET; o++)
        $display("alert write: %s%s%s%s%s%0d", padded(names[d], 24), padded(signed_offset(o), 6),
                 padded($sformatf("%0d", trials[d][o]), 8), padded($sformatf("0x%0h", o <= 0 ? new_values[d] : old_values[d]), 9),
                 padded($sformatf("%0d", expected[d][o]), 10), seen[d][o]);
    $display("alert write: %0d trials, %0d of them with the write edge outside %0d to +%0d", total, outside,
             FIRST_OFFSET, LAST_OFFSET);
  endtask

  // DROPS and DROPS_CORE3 deposited just below the top, then counted to 0xFFFF_FFFF by real drops and held there
  localparam logic [31:0] DEPOSIT = 32'hFFFF_FFF0;

  function automatic logic [31:0] saturated(logic [31:0] value, int count);
    logic [32:0] sum;
    sum = value + 33'(count);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  task automatic deposit_drop_counters(logic [31:0] value);
    int bits_before;
    bits_before = drop_alert_view::deposited_bits;
    @(negedge clk);
    #1.0;
    drop_alert_view::deposit_value = value;
    -> drop_alert_view::deposit;
    #1.0;
    expect_value("register bits of DROPS and DROPS_CORE3 deposited", drop_alert_view::deposited_bits - bits_before, 64);
    $display("alert saturated: DROPS and DROPS_CORE%0d deposited at 0x%08h, %s (%0d bits)", FULL_CORE, value,
             drop_alert_view::deposit_method, drop_alert_view::deposited_bits - bits_before);
  endtask

  task automatic saturated_burst(string what, int count, logic alert_on);
    logic [31:0] drops_before;
    logic [31:0] core_before;
    logic [31:0] drops_after;
    logic [31:0] core_after;
    int first_sample;
    int first_beat;
    int pulses;
    logic held;
    reg_read(REG_DROPS, drops_before);
    reg_read(REG_DROPS_CORE + 16'(4 * FULL_CORE), core_before);
    first_sample = pin7_times.size();
    first_beat = beat1_times.size();
    held = pins_low;
    if (!alert_on)
      hold_pins_low({what, ", drops alone"});

    burst(FULL_CORE, count);
    wait_beats();
    #400.0;
    pins_low = held;

    reg_read(REG_DROPS, drops_after);
    reg_read(REG_DROPS_CORE + 16'(4 * FULL_CORE), core_after);
    pulses = pin7_since(first_sample);
    expect_value({what, ": DROPS"}, drops_after, saturated(drops_before, count));
    expect_value({what, ": DROPS_CORE3"}, core_after, saturated(core_before, count));
    expect_value({what, ": high samples of trig_out[7]"}, pulses, alert_on ? count : 0);
    if (alert_on && pulses == count)
      for (int k = 0; k < count; k++)
        record_latency(what, pin7_times[first_sample + k] - beat1_times[first_beat + k]);
    $display("alert saturated %s: %0d drops, DROPS 0x%08h to 0x%08h, DROPS_CORE%0d 0x%08h to 0x%08h, trig_out[7] high at %0d trig_clk edges",
             what, count, drops_before, drops_after, FULL_CORE, core_before, core_after, pulses);
  endtask

  task automatic case_saturated();
    int singles;
    int first_sample;
    power_up();
    reg_write(REG_CTRL, TRIGGER | ALERT);
    fill_queue("saturated");
    deposit_drop_counters(DEPOSIT);
    reg_expect("DROPS after the deposit", REG_DROPS, DEPOSIT);
    reg_expect("DROPS_CORE3 after the deposit", REG_DROPS_CORE + 16'(4 * FULL_CORE), DEPOSIT);

    saturated_burst("through the top", 32, 1'b1);
    saturated_burst("at the top", 96, 1'b1);
    singles = 8;
    first_sample = pin7_times.size();
    for (int k = 0; k < singles; k++) begin
      #(200.0 + 0.913 * k);
      isolated_drop($sformatf("single drop %0d at the top", k));
    end
    reg_expect("DROPS after the single drops", REG_DROPS, 32'hFFFF_FFFF);
    reg_expect("DROPS_CORE3 after the single drops", REG_DROPS_CORE + 16'(4 * FULL_CORE), 32'hFFFF_FFFF);
    $display("alert saturated: %0d single drops at the top, trig_out[7] high at %0d trig_clk edges", singles,
             pin7_since(first_sample));

    reg_write(REG_CTRL, TRIGGER);
    saturated_burst("at the top with CTRL 0x2", 32, 1'b0);
    reg_write(REG_CTRL, TRIGGER | ALERT);
    saturated_burst("at the top with CTRL 0x6 again", 32, 1'b1);
  endtask

  initial begin
    int seed;
    errors = 0;
    checks = 0;
    streaming = 1'b0;
    one_clock = 1'b0;
    watching = 1'b0;
    timing_checks = 1'b0;
    pins_low = 1'b0;
    run_length = 0;
    longest_run = 0;
    last_trig_rise = 0.0;
    worst_latency = 0.0;
    best_latency = 1.0e9;
    latencies = 0;
    finish_base = 32'h0;
    for (int p = 0; p < 8; p++) begin
      highs[p] = 0;
      expected_highs[p] = 0;
      core_time[p] = 32'h0100_0000 * p;
    end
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
      "drop_alert_rate": case_rate();
      "drop_alert_latency": case_latency();
      "drop_alert_shared": case_shared();
      "drop_alert_register": case_register();
      "drop_alert_resets": case_resets();
      "drop_alert_capture": case_capture();
      "drop_alert_write": case_write();
      "drop_alert_saturated": case_saturated();
      default: fail($sformatf("unknown case %s", name));
    endcase
    finish_run();
  end

endmodule
