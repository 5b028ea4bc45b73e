`timescale 1ns / 1ps

module log2k_tb;

  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_HOLDOFF = 16'h00C;
  localparam logic [15:0] REG_QUIET_LIMIT = 16'h010;
  localparam logic [15:0] REG_MBIST_CTRL = 16'h014;
  localparam logic [15:0] REG_MBIST_STATUS = 16'h018;
  localparam logic [15:0] REG_VIOLATIONS = 16'h040;
  localparam logic [15:0] REG_LOG_POINTER = 16'h050;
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
  localparam logic [1:0] ST_REFUSED = 2'b10;

  localparam int TABLE_LOG = 4;
  localparam int TABLE_BOUNDS = 5;
  localparam int TASK = 5;
  localparam int LOG_WORDS = 2048;
  localparam int CLEAR_CYCLES = 4096;
  localparam int MBIST_CYCLES = 2560 + 40960;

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

  // run control
  string test;
  real clk_period;
  real reset_end;
  int errors;
  int checks;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void expect_value(string what, logic [63:0] got, logic [63:0] want);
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
    $display("%0d checks, %0d failures", checks, errors);
    if (errors != 0) begin
      $error("test %s failed", test);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // clocks
  initial begin
    clk_period = 7.299;
    if ($value$plusargs("period_ns=%f", clk_period))
      ;
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    trace_clk = 1'b0;
    #1.37;
    forever #5.0 trace_clk = ~trace_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.11;
    forever #20.0 ring_clk = ~ring_clk;
  end

  initial begin
    #5_000_000;
    fail("watchdog expired");
    finish_run();
  end

  // trace port
  logic [33:0] beats [$];

  always @(posedge trace_clk) begin
    #3.0;
    if (beats.size() != 0)
      {trace_ctl, trace_data} = beats.pop_front();
    else
      {trace_ctl, trace_data} = 34'h0;
  end

  // idle beats of random number move the slots against the ring's accesses
  task automatic send(int code, logic [31:0] timestamp);
    repeat ($urandom_range(0, 2))
      beats.push_back(34'h0);
    beats.push_back({2'b01, 17'h0, 3'd0, code[3:0], TASK[7:0]});
    beats.push_back({2'b10, timestamp});
    while (beats.size() > 16)
      @(posedge trace_clk);
  endtask

  task automatic wait_beats();
    while (beats.size() != 0 || trace_ctl != 2'b00)
      @(posedge trace_clk);
  endtask

  // register ring, one packet at a time
  logic [67:0] reply_bits;
  int reply_count;
  int replies;
  logic [67:0] last_reply;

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

  always @(negedge ring_clk) begin
    if (rst_n !== 1'b1) begin
      reply_count = 0;
    end else if (ring_out_frame === 1'b1) begin
      if (reply_count < 68)
        reply_bits[reply_count] = ring_out;
      reply_count++;
    end else if (reply_count != 0) begin
      if (reply_count != 68)
        fail($sformatf("ring reply of %0d bits", reply_count));
      last_reply = reply_bits;
      replies++;
      reply_count = 0;
    end
  end

  task automatic ring(logic [1:0] op, logic [15:0] address, logic [31:0] data, output logic [1:0] status,
                      output logic [31:0] answer);
    logic [57:0] head;
    logic [67:0] bits;
    int seen;
    head = {data, address, op, 8'h00};
    bits = {2'b00, crc8(head), head};
    seen = replies;
    for (int i = 0; i < 68; i++) begin
      @(posedge ring_clk);
      #10.0;
      ring_in_frame = 1'b1;
      ring_in = bits[i];
    end
    @(posedge ring_clk);
    #10.0;
    ring_in_frame = 1'b0;
    ring_in = 1'b0;
    for (int i = 0; i < 100 && replies == seen; i++)
      @(posedge ring_clk);
    if (replies == seen) begin
      fail($sformatf("no reply to op %0d at 0x%03h", op, address));
      status = 2'b00;
      answer = '0;
      return;
    end
    if (crc8(last_reply[57:0]) !== last_reply[65:58])
      fail($sformatf("reply to op %0d at 0x%03h has a bad CRC", op, address));
    status = last_reply[67:66];
    answer = last_reply[57:26];
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [1:0] status;
    logic [31:0] answer;
    ring(OP_WRITE, address, data, status, answer);
    expect_value($sformatf("status of a write to 0x%03h", address), status, ST_DONE);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    logic [1:0] status;
    ring(OP_READ, address, 32'h0, status, data);
    expect_value($sformatf("status of a read of 0x%03h", address), status, ST_DONE);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] want);
    logic [31:0] data;
    reg_read(address, data);
    expect_value($sformatf("register 0x%03h", address), data, want);
  endtask

  // TABLE_ADDR holds the table in 10:8, index bits 7:0 in 7:0 and index bits 10:8 in 18:16
  function automatic logic [31:0] table_addr(int table_id, int index);
    return {13'd0, 3'(index >> 8), 5'd0, 3'(table_id), 8'(index)};
  endfunction

  task automatic table_read(int table_id, int index, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_TABLE_ADDR, table_addr(table_id, index));
    reg_write(REG_TABLE_CMD, 32'h0);
    reg_read(REG_TABLE_RDATA_LO, low);
    reg_read(REG_TABLE_RDATA_HI, high);
    word = {high, low};
  endtask

  task automatic table_write(int table_id, int index, logic [63:0] word);
    reg_write(REG_TABLE_ADDR, table_addr(table_id, index));
    reg_write(REG_TABLE_WDATA_LO, word[31:0]);
    reg_write(REG_TABLE_WDATA_HI, word[63:32]);
    reg_write(REG_TABLE_CMD, 32'h1);
  endtask

  task automatic log_expect(int index, logic [63:0] want);
    logic [63:0] word;
    table_read(TABLE_LOG, index, word);
    expect_value($sformatf("log word %0d", index), word, want);
  endtask

  // reset and clear
  task automatic power_up();
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    trace_ctl = 2'b00;
    trace_data = 32'h0;
    ring_in = 1'b0;
    ring_in_frame = 1'b0;
    #200.0;
    rst_n = 1'b1;
    reset_end = $realtime;
    repeat (4)
      @(posedge ring_clk);
  endtask

  task automatic wait_clear(output real cleared);
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_STATUS, status);
      if (status[1:0] == 2'b00) begin
        cleared = $realtime;
        return;
      end
    end
    fail("STATUS never showed the clear done");
    cleared = $realtime;
  endtask

  task automatic test_clear();
    int cleared_words [7] = '{0, 1, 255, 256, 1024, 2046, 2047};
    logic [1:0] status;
    logic [31:0] data;
    real cleared;
    power_up();
    reg_expect(REG_ID, 32'h4852_4132);
    reg_read(REG_STATUS, data);
    expect_value("STATUS during the clear", data[1], 1'b1);
    ring(OP_READ, REG_LOG_POINTER, 32'h0, status, data);
    expect_value("status of LOG_POINTER during the clear", status, ST_REFUSED);
    wait_clear(cleared);
    $display("clear done %0.0f core cycles after rst_n, seen by a STATUS read", (cleared - reset_end) / clk_period);
    expect_true($sformatf("clear ends no sooner than %0d cycles after rst_n", CLEAR_CYCLES),
                cleared - reset_end >= CLEAR_CYCLES * clk_period);
    reg_expect(REG_LOG_POINTER, 32'h0);
    foreach (cleared_words[i])
      log_expect(cleared_words[i], 64'h0);

    // table address read back: bits 18:16 and 10:0
    reg_write(REG_TABLE_ADDR, 32'hFFFF_FFFF);
    reg_expect(REG_TABLE_ADDR, 32'h0007_07FF);
  endtask

  // violations: every finish of the task breaks a response bound of 1
  logic [31:0] finish_time [$];
  logic [31:0] clock_ticks;
  int sent_violations;

  function automatic logic [63:0] log_word(int violation);
    return {finish_time[violation], TASK[7:0], 1'b0, 1'b1, 22'd16};
  endfunction

  task automatic setup_violations();
    reg_write(REG_HOLDOFF, 32'd4);
    reg_write(REG_QUIET_LIMIT, 32'd64);
    reg_write(REG_MONITOR, {23'd0, 1'b1, TASK[7:0]});
    table_write(TABLE_BOUNDS, 0, 64'd1);
    clock_ticks = 32'h0010_0000;
  endtask

  task automatic violations(int count);
    for (int i = 0; i < count; i++) begin
      send(1, clock_ticks);
      send(2, clock_ticks + 8);
      send(5, clock_ticks + 16);
      finish_time.push_back(clock_ticks + 16);
      clock_ticks += 24;
      sent_violations++;
    end
  endtask

  // table reads of the log in slots among the violations' writes, words 2 to 9 once written
  logic traffic_done;

  task automatic reads_under_traffic();
    logic [31:0] pointer;
    logic [31:0] low;
    logic [31:0] high;
    int index;
    int reads;
    do
      reg_read(REG_LOG_POINTER, pointer);
    while (pointer < 10 && !traffic_done);
    reads = 0;
    while (!traffic_done) begin
      index = 2 + reads % 8;
      reg_write(REG_TABLE_ADDR, table_addr(TABLE_LOG, index));
      repeat (6)
        reg_write(REG_TABLE_CMD, 32'h0);
      reg_read(REG_TABLE_RDATA_LO, low);
      reg_read(REG_TABLE_RDATA_HI, high);
      expect_value($sformatf("log word %0d under traffic", index), {high, low}, log_word(index));
      reads += 6;
    end
    $display("%0d log reads while violations flowed", reads);
    expect_true("log reads while violations flowed", reads >= 24);
  endtask

  task automatic test_log();
    real cleared;
    logic [31:0] data;
    power_up();
    wait_clear(cleared);
    setup_violations();

    traffic_done = 1'b0;
    fork
      begin
        violations(LOG_WORDS + 2);
        wait_beats();
        traffic_done = 1'b1;
      end
      reads_under_traffic();
    join
    wait_beats();
    #3000.0;

    reg_expect(REG_VIOLATIONS, LOG_WORDS + 2);
    reg_expect(REG_LOG_POINTER, 32'h0000_0802);
    log_expect(0, log_word(LOG_WORDS));
    log_expect(1, log_word(LOG_WORDS + 1));
    log_expect(2, log_word(2));
    log_expect(255, log_word(255));
    log_expect(256, log_word(256));
    log_expect(1443, log_word(1443));
    log_expect(2047, log_word(2047));

    // a ring write above 255, and the table that ignores bits 18:16
    table_write(TABLE_LOG, 1443, 64'h0123_4567_89AB_CDEF);
    log_expect(1443, 64'h0123_4567_89AB_CDEF);
    log_expect(1443 - 1024, log_word(1443 - 1024));
    table_write(TABLE_BOUNDS, 2, 64'h0000_0000_0000_0777);
    reg_write(REG_TABLE_ADDR, table_addr(TABLE_BOUNDS, 7 * 256 + 2));
    reg_write(REG_TABLE_CMD, 32'h0);
    reg_expect(REG_TABLE_RDATA_LO, 32'h0000_0777);

    // a soft core reset clears the log and the pointer again
    reg_write(REG_CTRL, 32'h0000_0103);
    reg_write(REG_CTRL, 32'h0000_0003);
    wait_clear(cleared);
    reg_expect(REG_LOG_POINTER, 32'h0);
    log_expect(1443, 64'h0);
    log_expect(2047, 64'h0);
    reg_read(REG_ID, data);
    expect_value("ID", data, 32'h4852_4132);
  endtask

  task automatic test_mbist(logic [31:0] want);
    real cleared;
    real started;
    logic [31:0] status;
    power_up();
    wait_clear(cleared);
    reg_write(REG_MBIST_CTRL, 32'h1);
    started = $realtime;
    for (int i = 0; i < 200; i++) begin
      reg_read(REG_MBIST_STATUS, status);
      if (status[1])
        break;
    end
    $display("mbist done seen %0.0f core cycles after the start, status 0x%08h", ($realtime - started) / clk_period,
             status);
    expect_true($sformatf("MBIST ends no sooner than its two passes (%0d cycles)", MBIST_CYCLES),
                $realtime - started >= MBIST_CYCLES * clk_period);
    expect_value("MBIST_STATUS", status, want);
    wait_clear(cleared);
    log_expect(2047, 64'h0);
  endtask

  initial begin
    errors = 0;
    checks = 0;
    replies = 0;
    reply_count = 0;
    sent_violations = 0;
    if (!$value$plusargs("test=%s", test))
      test = "log";
    $display("test %s", test);
    case (test)
      "clear": test_clear();
      "log": test_log();
      "mbist": test_mbist(32'h0000_0002);
      "mbist_stuck": test_mbist(32'h1000_0006);
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
