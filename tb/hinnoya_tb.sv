`timescale 1ns / 1ps

module hinnoya_tb;

  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_HOLDOFF = 16'h00C;
  localparam logic [15:0] REG_QUIET_LIMIT = 16'h010;
  localparam logic [15:0] REG_MBIST_CTRL = 16'h014;
  localparam logic [15:0] REG_MBIST_STATUS = 16'h018;
  localparam logic [15:0] REG_MSG_COUNT = 16'h020;
  localparam logic [15:0] REG_DROPS = 16'h030;
  localparam logic [15:0] REG_LATE_EVENTS = 16'h034;
  localparam logic [15:0] REG_RETIRED = 16'h038;
  localparam logic [15:0] REG_BUSY_CYCLES = 16'h03C;
  localparam logic [15:0] REG_SEQ_ERRORS = 16'h044;
  localparam logic [15:0] REG_DROPS_CORE = 16'h060;
  localparam logic [15:0] REG_QUEUE_LEVEL = 16'h080;
  localparam logic [15:0] REG_MONITOR = 16'h100;
  localparam logic [15:0] REG_TABLE_ADDR = 16'h200;
  localparam logic [15:0] REG_TABLE_WDATA_LO = 16'h204;
  localparam logic [15:0] REG_TABLE_WDATA_HI = 16'h208;
  localparam logic [15:0] REG_TABLE_CMD = 16'h20C;
  localparam logic [15:0] REG_TABLE_RDATA_LO = 16'h210;
  localparam logic [15:0] REG_TABLE_RDATA_HI = 16'h214;

  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_RESERVED = 2'b11;

  localparam logic [1:0] ST_NONE = 2'b00;
  localparam logic [1:0] ST_DONE = 2'b01;
  localparam logic [1:0] ST_REFUSED = 2'b10;
  localparam logic [1:0] ST_ERROR = 2'b11;

  localparam logic [1:0] REPLY_ANSWER = 2'd0;
  localparam logic [1:0] REPLY_IGNORE = 2'd1;
  localparam logic [1:0] REPLY_PASSED = 2'd2;

  localparam int EV_ACTIVATE = 1;
  localparam int EV_START = 2;
  localparam int EV_PREEMPT = 3;
  localparam int EV_RESUME = 4;
  localparam int EV_FINISH = 5;
  localparam int EV_SYNC = 6;

  localparam int TBL_TRACKER_A = 0;
  localparam int TBL_TRACKER_B = 1;
  localparam int TBL_RESPONSE = 2;
  localparam int TBL_JITTER = 3;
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

  ref_model model;

  // run control
  string test;
  real clk_period;
  real trace_launch;
  real ring_launch;
  int errors;
  int checks;
  int seed;
  logic started;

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
    if (errors == 0 && checks == 0)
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

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  task automatic wait_until(real moment);
    if ($realtime < moment)
      #(moment - $realtime);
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

  // watchdog
  initial begin
    real limit_us;
    limit_us = 3000.0;
    if ($value$plusargs("watchdog_us=%f", limit_us))
      ;
    #(limit_us * 1000.0);
    fail("watchdog expired");
    finish_run();
  end

  // trace port driver and the model's view of it
  logic [33:0] beat_queue [$];
  logic [33:0] held_beats [$];
  logic trace_live;
  logic trace_uncertain;
  logic model_hold;
  int uncertain_messages;
  int finishes_sampled;
  logic [31:0] sampled_head;
  real last_message_time;
  real last_beat1_time;
  real finish_times [$];

  always @(posedge trace_clk) begin
    take_beat(trace_ctl, trace_data);
    #(trace_launch);
    if (beat_queue.size() != 0)
      {trace_ctl, trace_data} = beat_queue.pop_front();
    else
      {trace_ctl, trace_data} = 34'h0;
  end

  function automatic void take_beat(logic [1:0] ctl, logic [31:0] data);
    if (ctl == 2'b00 || !rst_n)
      return;
    if (ctl == 2'b01)
      sampled_head = data;
    if (ctl == 2'b10) begin
      last_beat1_time = $realtime;
      if (sampled_head[11:8] == EV_FINISH[3:0]) begin
        finishes_sampled++;
        finish_times.push_back($realtime);
      end
    end
    if (trace_uncertain) begin
      if (ctl == 2'b10)
        uncertain_messages++;
      return;
    end
    if (!trace_live)
      return;
    if (model_hold) begin
      held_beats.push_back({ctl, data});
      return;
    end
    deliver(ctl, data);
  endfunction

  function automatic void deliver(logic [1:0] ctl, logic [31:0] data);
    quiet_check();
    model.beat(ctl, data);
    if (ctl == 2'b10)
      last_message_time = $realtime;
    model.settle();
  endfunction

  function automatic void release_held();
    model_hold = 0;
    while (held_beats.size() != 0) begin
      logic [33:0] held;
      held = held_beats.pop_front();
      deliver(held[33:32], held[31:0]);
    end
  endfunction

  // the quiet flush starts once the port has been idle for QUIET_LIMIT core cycles
  function automatic void quiet_check();
    if (model.quiet_limit[23:0] != 0 && $realtime - last_message_time > model.quiet_limit[23:0] * clk_period + 100.0)
      model.quiet_flush();
  endfunction

  task automatic send(int core, int task_id, int code, logic [31:0] ts);
    beat_queue.push_back({2'b01, 17'h0, core[2:0], code[3:0], task_id[7:0]});
    beat_queue.push_back({2'b10, ts});
  endtask

  task automatic send_beat(logic [1:0] ctl, logic [31:0] data);
    beat_queue.push_back({ctl, data});
  endtask

  task automatic pace();
    while (beat_queue.size() > 8)
      @(posedge trace_clk);
  endtask

  task automatic wait_beats();
    while (beat_queue.size() != 0 || trace_ctl != 2'b00)
      @(posedge trace_clk);
    @(posedge trace_clk);
  endtask

  // first beat sampled at the first trace_clk edge at or after the given time
  task automatic wait_trace_edge(real moment);
    wait_beats();
    wait_until(moment - 10.0);
    #0.01;
  endtask

  // traffic generator, one timeline per core, timestamps kept distinct by core
  logic [31:0] core_time [8];
  int task_state [256];
  int step_low;
  int step_high;
  int preempt_percent;
  logic stop_traffic;
  logic stream_active;
  logic syncs_only;

  function automatic logic older(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  function automatic void generator_start(logic [31:0] base);
    for (int c = 0; c < 8; c++)
      core_time[c] = {base[31:3], 3'b000} + c;
    for (int t = 0; t < 256; t++)
      task_state[t] = 0;
    step_low = 1;
    step_high = 8;
    preempt_percent = 20;
  endfunction

  function automatic void forget_tasks();
    for (int t = 0; t < 256; t++)
      task_state[t] = 0;
  endfunction

  function automatic logic [31:0] latest_time();
    logic [31:0] top;
    top = core_time[0];
    for (int c = 1; c < 8; c++)
      if (older(top, core_time[c]))
        top = core_time[c];
    return top;
  endfunction

  task automatic send_next(int core);
    int task_id;
    int code;
    int next_state;
    task_id = core * 8 + $urandom_range(0, 7);
    case (task_state[task_id])
      0: begin
        code = EV_ACTIVATE;
        next_state = 1;
      end
      1: begin
        code = EV_START;
        next_state = 2;
      end
      2: begin
        if ($urandom_range(0, 99) < preempt_percent) begin
          code = EV_PREEMPT;
          next_state = 3;
        end else begin
          code = EV_FINISH;
          next_state = 0;
        end
      end
      default: begin
        code = EV_RESUME;
        next_state = 2;
      end
    endcase
    core_time[core] += 8 * $urandom_range(step_low, step_high);
    if (syncs_only)
      code = EV_SYNC;
    else
      task_state[task_id] = next_state;
    send(core, task_id, code, core_time[core]);
    pace();
  endtask

  function automatic int pick_core(logic [7:0] cores);
    int best;
    int pick;
    best = -1;
    if ($urandom_range(0, 3) != 0) begin
      for (int c = 0; c < 8; c++)
        if (cores[c] && (best < 0 || older(core_time[c], core_time[best])))
          best = c;
      return best;
    end
    do
      pick = $urandom_range(0, 7);
    while (!cores[pick]);
    return pick;
  endfunction

  task automatic traffic(int messages, logic [7:0] cores);
    int sent;
    int core;
    int burst;
    sent = 0;
    while (sent < messages && !stop_traffic) begin
      core = pick_core(cores);
      burst = $urandom_range(1, 3);
      for (int i = 0; i < burst && sent < messages && !stop_traffic; i++) begin
        send_next(core);
        sent++;
      end
    end
  endtask

  task automatic traffic_until_stopped(logic [7:0] cores);
    stream_active = 1;
    while (!stop_traffic)
      traffic(16, cores);
    stream_active = 0;
  endtask

  // a sync per core a few steps past every timeline
  task automatic sync_cores(logic [7:0] cores, int steps);
    logic [31:0] top;
    top = latest_time();
    for (int c = 0; c < 8; c++) begin
      if (cores[c]) begin
        core_time[c] = {top[31:3], 3'b000} + 8 * steps + c;
        send(c, 0, EV_SYNC, core_time[c]);
      end
    end
  endtask

  task automatic drain_all();
    sync_cores(8'hFF, 64);
    wait_beats();
    wait_ns(2000.0);
  endtask

  // ring host
  localparam logic [1:0] EXPECT_NONE = 2'd0;
  localparam logic [1:0] EXPECT_GIVEN = 2'd1;
  localparam logic [1:0] EXPECT_MODEL = 2'd2;

  typedef struct packed {
    logic [57:0] head;
    logic [7:0] crc_flip;
    logic [7:0] length;
    logic [8:0] frame_cycles;
    logic [1:0] kind;
    logic [1:0] status;
    logic [1:0] expect_kind;
    logic apply;
    logic [31:0] data;
    logic [31:0] mask;
  } ring_job_t;

  ring_job_t ring_jobs [$];
  ring_job_t ring_pending [$];
  int ring_submitted;
  int ring_driven;
  logic [31:0] ring_last_data;
  logic ring_ignore;
  real ring_end_time;
  logic [255:0] rx_bits;
  int rx_count;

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

  function automatic logic [57:0] ring_head(logic [7:0] node, logic [1:0] op, logic [15:0] address, logic [31:0] data);
    return {data, address, op, node};
  endfunction

  // expected read data comes from the model as the packet starts, and writes reach the model as it ends
  function automatic void ring_start(ref ring_job_t job);
    logic [15:0] address;
    logic [63:0] mask;
    address = {job.head[25:12], 2'b00};
    if (job.expect_kind == EXPECT_MODEL) begin
      job.data = model.register_read(address);
      if ((address == REG_TABLE_RDATA_LO || address == REG_TABLE_RDATA_HI) && model.table_addr[10:8] <= TBL_TRACKER_B) begin
        mask = model.tracker_mask(model.table_addr[10:8], model.table_addr[7:0]);
        job.mask = job.mask & ((address == REG_TABLE_RDATA_LO) ? mask[31:0] : mask[63:32]);
      end
    end
    ring_pending.push_back(job);
  endfunction

  initial begin
    ring_job_t job;
    logic [67:0] bits;
    ring_submitted = 0;
    ring_driven = 0;
    forever begin
      @(posedge ring_clk);
      if (ring_jobs.size() != 0) begin
        job = ring_jobs.pop_front();
        bits = {2'b00, crc8(job.head) ^ job.crc_flip, job.head};
        ring_start(job);
        for (int i = 0; i < int'(job.frame_cycles); i++) begin
          if (i != 0)
            @(posedge ring_clk);
          #(ring_launch);
          ring_in_frame = 1'b1;
          ring_in = (i < int'(job.length)) ? bits[i] : 1'b0;
        end
        @(posedge ring_clk);
        #(ring_launch);
        ring_in_frame = 1'b0;
        ring_in = 1'b0;
        ring_end_time = $realtime;
        if (job.apply)
          model.register_write(job.head[25:10], job.head[57:26]);
        ring_driven++;
      end
    end
  end

  function automatic void ring_post(logic [57:0] head, logic [1:0] kind, logic [1:0] status, logic [1:0] expect_kind, logic apply,
                                    logic [31:0] data, logic [31:0] mask, logic [7:0] crc_flip = 8'h00, int length = 68, int frame_cycles = 68);
    ring_job_t job;
    job.head = head;
    job.crc_flip = crc_flip;
    job.length = 8'(length);
    job.frame_cycles = 9'(frame_cycles);
    job.kind = kind;
    job.status = status;
    job.expect_kind = expect_kind;
    job.apply = apply;
    job.data = data;
    job.mask = mask;
    ring_jobs.push_back(job);
    ring_submitted++;
  endfunction

  // every packet handed over has left the host
  task automatic ring_sync();
    wait (ring_driven >= ring_submitted);
  endtask

  // nothing is judged on the ring before the chip reset has been released
  always @(negedge ring_clk) begin
    if (rst_n !== 1'b1) begin
      rx_count = 0;
    end else if (ring_out_frame === 1'b1) begin
      if (rx_count < 256)
        rx_bits[rx_count] = ring_out;
      rx_count++;
    end else begin
      if (rx_count != 0)
        ring_reply(rx_bits, rx_count);
      rx_count = 0;
    end
  end

  function automatic void ring_reply(logic [255:0] bits, int count);
    ring_job_t entry;
    logic [31:0] data;
    string what;
    if (ring_pending.size() == 0) begin
      if (!ring_ignore)
        fail($sformatf("ring frame of %0d bits with no packet sent", count));
      return;
    end
    entry = ring_pending.pop_front();
    if (entry.kind == REPLY_IGNORE)
      return;
    what = $sformatf("ring op %0d at 0x%03h", entry.head[9:8], entry.head[25:10]);
    checks++;
    if (count != 68) begin
      fail($sformatf("%s came back in a frame of %0d bits", what, count));
      return;
    end
    if (bits[7:0] !== entry.head[7:0] - 8'd1)
      fail($sformatf("%s left with node 0x%02h", what, bits[7:0]));
    if (bits[25:8] !== entry.head[25:8])
      fail($sformatf("%s left with op and address changed", what));
    if ($isunknown(bits[67:0]) || (crc8(bits[57:0]) ^ bits[65:58]) !== entry.crc_flip)
      fail($sformatf("%s left with its CRC changed", what));
    data = bits[57:26];
    ring_last_data = data;
    if (entry.kind == REPLY_PASSED) begin
      if (bits[67:66] !== ST_NONE || data !== entry.head[57:26])
        fail($sformatf("%s to another node was changed", what));
      return;
    end
    if (bits[67:66] !== entry.status) begin
      fail($sformatf("%s status %b, expected %b", what, bits[67:66], entry.status));
      return;
    end
    if (entry.head[9:8] == OP_READ && entry.status == ST_REFUSED && data !== 32'h0)
      fail($sformatf("%s refused with data 0x%0h", what, data));
    if (entry.head[9:8] == OP_WRITE && data !== entry.head[57:26])
      fail($sformatf("%s changed its data", what));
    if (entry.expect_kind != EXPECT_NONE && (data & entry.mask) !== (entry.data & entry.mask))
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, data, entry.data & entry.mask));
  endfunction

  task automatic ring_wait();
    int guard;
    ring_sync();
    guard = 0;
    while (ring_pending.size() != 0) begin
      @(negedge ring_clk);
      guard++;
      if (guard > 300) begin
        fail($sformatf("%0d ring replies missing", ring_pending.size()));
        ring_pending.delete();
      end
    end
  endtask

  // forget packets cut by a reset
  task automatic ring_abandon();
    ring_ignore = 1;
    ring_pending.delete();
    repeat (100)
      @(negedge ring_clk);
    ring_pending.delete();
    ring_ignore = 0;
  endtask

  // registers
  function automatic void reg_write(logic [15:0] address, logic [31:0] data);
    ring_post(ring_head(8'h00, OP_WRITE, address, data), REPLY_ANSWER, ST_DONE, EXPECT_NONE, 1, 0, 0);
  endfunction

  function automatic void reg_write_refused(logic [15:0] address, logic [31:0] data);
    ring_post(ring_head(8'h00, OP_WRITE, address, data), REPLY_ANSWER, ST_REFUSED, EXPECT_NONE, 0, 0, 0);
  endfunction

  function automatic void reg_check(logic [15:0] address, logic [31:0] mask = 32'hFFFF_FFFF);
    ring_post(ring_head(8'h00, OP_READ, address, 0), REPLY_ANSWER, ST_DONE, EXPECT_MODEL, 0, 0, mask);
  endfunction

  function automatic void reg_expect(logic [15:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    ring_post(ring_head(8'h00, OP_READ, address, 0), REPLY_ANSWER, ST_DONE, EXPECT_GIVEN, 0, value, mask);
  endfunction

  function automatic void reg_read_refused(logic [15:0] address);
    ring_post(ring_head(8'h00, OP_READ, address, 0), REPLY_ANSWER, ST_REFUSED, EXPECT_NONE, 0, 0, 0);
  endfunction

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    ring_post(ring_head(8'h00, OP_READ, address, 0), REPLY_ANSWER, ST_DONE, EXPECT_NONE, 0, 0, 0);
    ring_wait();
    data = ring_last_data;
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

  function automatic void check_counters();
    for (int address = 'h20; address <= 'h50; address += 4)
      if (address != REG_BUSY_CYCLES)
        reg_check(address[15:0]);
  endfunction

  function automatic void check_cores();
    for (int c = 0; c < 8; c++) begin
      reg_check(REG_DROPS_CORE + 16'(4 * c));
      reg_check(REG_QUEUE_LEVEL + 16'(4 * c));
    end
  endfunction

  task automatic wait_retired(logic [31:0] target);
    logic [31:0] retired;
    for (int i = 0; i < 30; i++) begin
      reg_read(REG_RETIRED, retired);
      if (retired == target)
        return;
      wait_ns(2000.0);
    end
    fail($sformatf("RETIRED stays at %0d, expected %0d", retired, target));
  endtask

  // tables
  function automatic void table_select(int id, int index);
    reg_write(REG_TABLE_ADDR, {21'h0, id[2:0], index[7:0]});
  endfunction

  function automatic void table_check(int id, int index);
    table_select(id, index);
    reg_write(REG_TABLE_CMD, 32'h0);
    reg_check(REG_TABLE_RDATA_LO);
    reg_check(REG_TABLE_RDATA_HI);
  endfunction

  task automatic table_read(int id, int index, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    table_select(id, index);
    reg_write(REG_TABLE_CMD, 32'h0);
    reg_read(REG_TABLE_RDATA_LO, low);
    reg_read(REG_TABLE_RDATA_HI, high);
    word = {high, low};
  endtask

  function automatic void table_write(int id, int index, logic [63:0] word);
    table_select(id, index);
    reg_write(REG_TABLE_WDATA_LO, word[31:0]);
    reg_write(REG_TABLE_WDATA_HI, word[63:32]);
    reg_write(REG_TABLE_CMD, 32'h1);
  endfunction

  function automatic void check_log(int first, int count);
    for (int i = 0; i < count; i++)
      table_check(TBL_LOG, (first + i) & 255);
  endfunction

  function automatic void check_histograms(int slot);
    for (int b = 0; b < 4; b++) begin
      table_check(TBL_RESPONSE, slot * 4 + b);
      table_check(TBL_JITTER, slot * 4 + b);
    end
  endfunction

  function automatic void check_tracker(int task_id);
    table_check(TBL_TRACKER_A, task_id);
    table_check(TBL_TRACKER_B, task_id);
  endfunction

  // monitor slots and bounds words
  function automatic logic [63:0] bounds_word(int response, int jitter, int response_shift, int jitter_shift, int pin, logic enable);
    logic [63:0] word;
    word = 0;
    word[23:0] = response[23:0];
    word[47:24] = jitter[23:0];
    word[52:48] = response_shift[4:0];
    word[57:53] = jitter_shift[4:0];
    word[60:58] = pin[2:0];
    word[61] = enable;
    return word;
  endfunction

  function automatic void monitor(int slot, int task_id);
    reg_write(REG_MONITOR + 16'(4 * slot), {23'h0, 1'b1, task_id[7:0]});
  endfunction

  // trigger port monitor
  int pin_highs [8];
  logic [7:0] triggers_seen [$];
  real last_trig_rise;
  logic trigger_watch;
  logic trigger_timing;

  always @(posedge trig_clk) begin
    if (trigger_watch && trigger_timing && last_trig_rise > 0.0)
      if ($realtime - last_trig_rise < 2.0 * clk_period - 0.05 || $realtime - last_trig_rise > 2.0 * clk_period + 0.05)
        fail($sformatf("trig_clk period %0.3f ns", $realtime - last_trig_rise));
    last_trig_rise = $realtime;
    if (trigger_watch) begin
      if ($isunknown(trig_out)) begin
        fail("trig_out unknown at trig_clk");
      end else if (trig_out != 8'h00) begin
        for (int p = 0; p < 8; p++)
          if (trig_out[p])
            pin_highs[p]++;
        triggers_seen.push_back(trig_out);
      end
    end
  end

  // trig_out may change only 1.5 core cycles before a rising edge of trig_clk
  always @(trig_out) begin
    if (trigger_watch && trigger_timing && rst_n === 1'b1)
      if (trig_clk !== 1'b1 || $realtime - last_trig_rise > 0.5 * clk_period + 0.05)
        fail("trig_out changed away from its update edge");
  end

  function automatic void clear_triggers();
    for (int p = 0; p < 8; p++)
      pin_highs[p] = 0;
    triggers_seen.delete();
    model.clear_triggers();
  endfunction

  task automatic check_triggers(logic ordered);
    for (int p = 0; p < 8; p++)
      expect_value($sformatf("pulses on trig_out[%0d]", p), pin_highs[p], model.trigger_count[p]);
    if (ordered) begin
      expect_value("trigger pulses in order", triggers_seen.size(), model.trigger_sequence.size());
      foreach (triggers_seen[i])
        if (i < model.trigger_sequence.size() && triggers_seen[i] != model.trigger_sequence[i]) begin
          fail($sformatf("trigger pulse %0d on 0x%02h, expected 0x%02h", i, triggers_seen[i], model.trigger_sequence[i]));
          break;
        end
    end
  endtask

  // chip reset at its minimum length
  task automatic chip_reset_begin();
    trigger_timing = 0;
    rst_n = 1'b0;
    trace_live = 0;
    model.reset_chip();
    forget_tasks();
  endtask

  task automatic chip_reset_end();
    rst_n = 1'b1;
    last_message_time = $realtime;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    trace_ctl = 2'b00;
    trace_data = 32'h0;
    ring_in = 1'b0;
    ring_in_frame = 1'b0;
    chip_reset_begin();
    wait_ns(160.0);
    chip_reset_end();
    clear_triggers();
    trigger_watch = 1;
    wait_until($realtime + 2005.0);
    wait_core_ready();
    trace_live = 1;
    trigger_timing = 1;
    last_message_time = $realtime;
  endtask

  // power window: port at its peak with the configuration final, up to the last message
  localparam real STEADY_SETTLE_NS = 2000.0;
  real steady_from;

  function automatic void steady_window(real from);
    $display("FIGURE steady_from_ns %0.1f", from);
    $display("FIGURE steady_to_ns %0.1f", $realtime);
  endfunction

  // workload: sustained peak rate, then a drain of filled queues
  task automatic test_workload();
    logic [31:0] dropped;
    logic [31:0] retired_before;
    logic [31:0] busy_before;
    logic [31:0] retired_after;
    logic [31:0] busy_after;
    real ratio;
    power_up();

    reg_write(REG_TABLE_WDATA_LO, bounds_word(1200, 400, 7, 5, 0, 1) & 64'hFFFF_FFFF);
    for (int s = 0; s < 16; s++) begin
      monitor(s, (s % 8) * 8 + s / 8);
      table_select(TBL_BOUNDS, s);
      reg_write(REG_TABLE_WDATA_HI, bounds_word(1200, 400, 7, 5, s % 8, 1) >> 32);
      reg_write(REG_TABLE_CMD, 32'h1);
    end
    ring_wait();
    generator_start(32'h0001_0000);
    steady_from = $realtime + STEADY_SETTLE_NS;
    traffic(3000, 8'hFF);
    steady_window(steady_from);
    sync_cores(8'hFF, 64);
    wait_beats();
    wait_ns(2000.0);
    reg_read(REG_DROPS, dropped);
    $display("FIGURE workload_dropped %0d", dropped);
    expect_value("DROPS after the peak-rate run", dropped, model.register_read(REG_DROPS));
    check_counters();
    ring_wait();
    check_triggers(1);

    // fill with core 7 silent, then release every event by the holdoff
    reg_write(REG_CTRL, 32'h0000_0002);
    ring_sync();
    traffic(1050, 8'h7F);
    sync_cores(8'h01, 2 * model.holdoff / 8);
    wait_beats();
    wait_ns(1000.0);
    reg_read(REG_RETIRED, retired_before);
    reg_read(REG_BUSY_CYCLES, busy_before);
    expect_value("RETIRED before the drain", retired_before, model.register_read(REG_RETIRED));
    reg_write(REG_CTRL, 32'h0000_0003);
    ring_sync();
    wait_ns(1050 * 2 * clk_period);
    wait_retired(model.register_read(REG_RETIRED));
    reg_read(REG_BUSY_CYCLES, busy_after);
    retired_after = model.register_read(REG_RETIRED);
    ratio = real'(busy_after - busy_before) / real'(retired_after - retired_before);
    $display("FIGURE merge_cycles_per_event %0.4f", ratio);
    expect_true($sformatf("drain of %0d events, at least 1000", retired_after - retired_before), retired_after - retired_before >= 1000);
    expect_true($sformatf("BUSY_CYCLES %0d for %0d events, fewer than two cycles each", busy_after - busy_before, retired_after - retired_before),
                busy_after - busy_before + 2 >= 2 * (retired_after - retired_before));

    check_counters();
    check_cores();
    check_histograms(0);
    check_histograms(9);
    check_log(model.log_index - 4, 4);
    check_tracker(1);
    check_tracker(56);
    ring_wait();
    check_triggers(1);
  endtask

  // power virus: every macro busy, every finish breaks its bounds
  task automatic test_virus();
    power_up();

    for (int s = 0; s < 64; s++)
      monitor(s, s);
    reg_write(REG_TABLE_WDATA_LO, bounds_word(1, 1, 4, 3, 0, 1) & 64'hFFFF_FFFF);
    for (int p = 0; p < 8; p++) begin
      reg_write(REG_TABLE_WDATA_HI, bounds_word(1, 1, 4, 3, p, 1) >> 32);
      for (int s = p; s < 64; s += 8) begin
        table_select(TBL_BOUNDS, s);
        reg_write(REG_TABLE_CMD, 32'h1);
      end
    end
    reg_write(REG_CTRL, 32'h0000_0002);
    ring_wait();
    generator_start(32'h4000_0000);
    preempt_percent = 10;

    traffic(600, 8'hFF);
    fork
      traffic(1600, 8'hFF);
      begin
        wait_ns(1000.0);
        reg_write(REG_CTRL, 32'h0000_0003);
        ring_wait();
        steady_from = $realtime + STEADY_SETTLE_NS;
      end
    join
    steady_window(steady_from);
    drain_all();
    wait_retired(model.register_read(REG_RETIRED));

    check_counters();
    check_log(model.log_index - 8, 8);
    check_histograms(5);
    check_histograms(42);
    check_tracker(5);
    check_tracker(42);
    table_check(TBL_BOUNDS, 63);
    ring_wait();
    check_triggers(1);
  endtask

  // mbist from the ring, started while events flow
  task automatic test_mbist();
    logic [31:0] status;
    power_up();

    reg_write(REG_HOLDOFF, 32'h0000_4000);
    monitor(3, 17);
    table_write(TBL_BOUNDS, 3, bounds_word(10, 0, 3, 3, 2, 1));
    ring_wait();
    generator_start(32'h0100_0000);
    start_stream();
    wait_ns(4000.0);
    trigger_timing = 0;
    reg_write(REG_MBIST_CTRL, 32'h1);
    ring_sync();
    trace_live = 0;
    model.after_mbist();
    forget_tasks();
    stop_stream();
    reg_read(REG_MBIST_STATUS, status);
    expect_value("MBIST_STATUS while running", status[1:0], 2'b01);
    expect_value("trig_out during MBIST", trig_out, 8'h00);
    reg_expect(REG_STATUS, 32'h5, 32'h5);
    reg_read_refused(REG_MSG_COUNT);
    reg_write_refused(REG_TABLE_ADDR, 32'h123);
    reg_write(REG_MBIST_CTRL, 32'h1);
    reg_check(REG_HOLDOFF);
    ring_wait();

    for (int i = 0; i < 200; i++) begin
      reg_read(REG_MBIST_STATUS, status);
      if (status[1])
        break;
      wait_ns(3000.0);
    end
    expect_value("MBIST_STATUS at the end", status, 32'h0000_0002);
    wait_core_ready();
    trace_live = 1;
    trigger_timing = 1;
    clear_triggers();
    last_message_time = $realtime;

    reg_check(REG_MONITOR + 16'(4 * 3));
    table_check(TBL_BOUNDS, 3);
    table_check(TBL_TRACKER_A, 17);
    table_check(TBL_RESPONSE, 12);
    reg_check(REG_TABLE_ADDR);
    reg_check(REG_CTRL);
    reg_expect(REG_MBIST_STATUS, 32'h0000_0002);
    check_counters();

    monitor(3, 17);
    monitor(4, 40);
    table_write(TBL_BOUNDS, 3, bounds_word(300, 20, 5, 3, 2, 1));
    table_write(TBL_BOUNDS, 4, bounds_word(200, 0, 6, 2, 6, 1));
    ring_wait();
    generator_start(latest_time() + 32'h100);
    traffic(600, 8'hFF);
    drain_all();
    check_counters();
    check_histograms(3);
    check_histograms(4);
    check_tracker(17);
    check_log(0, 4);
    ring_wait();
    check_triggers(1);
  endtask

  // a background stream for the reset tests
  task automatic start_stream();
    stop_traffic = 0;
    syncs_only = 0;
    fork
      traffic_until_stopped(8'hFF);
    join_none
    wait (stream_active);
  endtask

  task automatic stop_stream();
    stop_traffic = 1;
    while (stream_active)
      @(posedge trace_clk);
    beat_queue.delete();
    stop_traffic = 0;
    syncs_only = 0;
  endtask

  task automatic check_after_reset();
    drain_all();
    check_counters();
    check_histograms(0);
    check_tracker(2);
    ring_wait();
    check_triggers(0);
  endtask

  function automatic void configure_monitors();
    monitor(0, 2);
    monitor(1, 27);
    table_write(TBL_BOUNDS, 0, bounds_word(400, 60, 6, 3, 1, 1));
    table_write(TBL_BOUNDS, 1, bounds_word(350, 0, 6, 3, 5, 1));
  endfunction

  // each reset alone in mid-traffic, then a transfer at the first moment it is certain
  task automatic test_resets();
    real assert_time;
    real release_time;
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] expected;
    logic [57:0] cut;
    logic [31:0] bad_holdoff;
    power_up();
    configure_monitors();
    reg_write(REG_HOLDOFF, 32'h0002_0000);
    reg_write(REG_CTRL, 32'h0000_0001);
    ring_wait();
    generator_start(32'h0800_0000);

    // rst_n
    start_stream();
    wait_ns(5000.0);
    assert_time = $realtime;
    chip_reset_begin();
    wait_ns(1.0);
    expect_value("trig_out in chip reset", trig_out, 8'h00);
    expect_value("ring_out and its frame in chip reset", {ring_out, ring_out_frame}, 2'b00);
    stop_stream();
    wait_until(assert_time + 160.0);
    chip_reset_end();
    release_time = $realtime;
    clear_triggers();
    fork
      begin
        @(posedge ring_clk);
        while ($realtime < release_time + 5.0)
          @(posedge ring_clk);
        reg_read(REG_STATUS, status);
        expect_true($sformatf("STATUS 0x%0h shows the core in reset or clearing", status), status[1:0] != 2'b00);
        reg_check(REG_CTRL);
        reg_check(REG_HOLDOFF);
        reg_check(REG_MONITOR);
        ring_wait();
      end
      begin
        generator_start(latest_time() + 32'h100);
        wait_trace_edge(release_time + 2005.0);
        trace_live = 1;
        trigger_timing = 1;
        last_message_time = $realtime;
        traffic(40, 8'hFF);
      end
    join
    wait_core_ready();
    configure_monitors();
    ring_wait();
    traffic(300, 8'hFF);
    check_after_reset();

    // soft core reset
    start_stream();
    wait_ns(3000.0);
    trigger_timing = 0;
    reg_write(REG_CTRL, 32'h0000_0103);
    ring_sync();
    trace_live = 0;
    model.reset_core();
    forget_tasks();
    reg_expect(REG_STATUS, 32'h1, 32'h5);
    reg_read_refused(REG_MSG_COUNT);
    reg_write_refused(REG_TABLE_ADDR, 32'h0000_0321);
    ring_wait();
    expect_value("trig_out in core reset", trig_out, 8'h00);
    stop_stream();
    wait_beats();
    reg_write(REG_CTRL, 32'h0000_0003);
    reg_read_refused(REG_MSG_COUNT);
    wait (ring_driven >= ring_submitted - 1);
    release_time = ring_end_time;
    clear_triggers();
    fork
      ring_wait();
      begin
        wait_trace_edge(release_time + 2605.0);
        trace_live = 1;
        trigger_timing = 1;
        last_message_time = $realtime;
        traffic(40, 8'hFF);
      end
    join
    wait_core_ready();
    reg_check(REG_TABLE_ADDR);
    reg_check(REG_MONITOR + 16'h4);
    ring_wait();
    traffic(300, 8'hFF);
    check_after_reset();

    // soft trace reset, with syncs only where the cut falls
    start_stream();
    wait_ns(2000.0);
    fork
      begin
        wait_ns(1800.0);
        syncs_only = 1;
        wait_ns(400.0);
        uncertain_messages = 0;
        trace_uncertain = 1;
      end
    join_none
    reg_write(REG_CTRL, 32'h0000_0203);
    ring_sync();
    wait_ns(500.0);
    trace_live = 0;
    trace_uncertain = 0;
    model.reset_trace();
    reg_read(REG_MSG_COUNT, count);
    expected = model.register_read(REG_MSG_COUNT);
    expect_true($sformatf("MSG_COUNT %0d within %0d of %0d", count, uncertain_messages, expected),
                count >= expected && count <= expected + uncertain_messages);
    model.set_counter(REG_MSG_COUNT, count);
    reg_check(REG_STATUS, 32'h7);
    ring_wait();
    stop_stream();
    wait_beats();
    reg_write(REG_CTRL, 32'h0000_0003);
    ring_sync();
    release_time = ring_end_time;
    wait_trace_edge(release_time + 705.0);
    trace_live = 1;
    traffic(300, 8'hFF);
    check_after_reset();

    // link reset in mid-packet, with the trace stream running
    start_stream();
    reg_write(REG_HOLDOFF, 32'h0001_2000);
    bad_holdoff = 32'h0003_0000;
    cut = ring_head(8'h00, OP_WRITE, REG_HOLDOFF, bad_holdoff);
    cut[57:40] = 0;
    while (crc8(cut) == 8'h00) begin
      bad_holdoff = bad_holdoff + 1;
      cut = ring_head(8'h00, OP_WRITE, REG_HOLDOFF, bad_holdoff);
      cut[57:40] = 0;
    end
    ring_post(ring_head(8'h00, OP_WRITE, REG_HOLDOFF, bad_holdoff), REPLY_IGNORE, ST_NONE, EXPECT_NONE, 0, 0, 0, 8'h00, 40, 140);
    reg_check(REG_HOLDOFF);
    ring_post(ring_head(8'h00, OP_WRITE, REG_HOLDOFF, 32'h0001_3000), REPLY_IGNORE, ST_NONE, EXPECT_NONE, 1, 0, 0, 8'h00, 68, 150);
    reg_check(REG_HOLDOFF);
    reg_check(REG_ID);
    ring_wait();
    stop_stream();
    traffic(200, 8'hFF);
    check_after_reset();
  endtask

  // minimum-length resets from a random state, swept across the crossings
  task automatic scramble();
    reg_write(REG_HOLDOFF, $urandom_range(32'h100, 32'h40000));
    reg_write(REG_QUIET_LIMIT, $urandom_range(5000, 60000));
    reg_write(REG_CTRL, {30'h0, 2'($urandom_range(1, 3))} | 32'h1);
    monitor($urandom_range(0, 63), $urandom_range(0, 255));
    table_write(TBL_BOUNDS, $urandom_range(0, 63), {$urandom, $urandom});
    table_write(TBL_TRACKER_A, 2, {$urandom, $urandom});
    table_write(TBL_RESPONSE, $urandom_range(0, 255), {$urandom, $urandom});
    ring_wait();
    traffic(150, 8'($urandom_range(1, 255)));
  endtask

  task automatic check_cleared();
    reg_check(REG_CTRL);
    reg_check(REG_HOLDOFF);
    reg_check(REG_QUIET_LIMIT);
    ring_wait();
    wait_core_ready();
    check_counters();
    table_check(TBL_TRACKER_A, 2);
    table_check(TBL_BOUNDS, 7);
    reg_check(REG_MONITOR + 16'h1C);
    ring_wait();
    send(3, 9, EV_ACTIVATE, core_time[3] + 8);
    core_time[3] += 8;
    task_state[9] = 1;
    wait_beats();
    wait_ns(200.0);
    reg_check(REG_MSG_COUNT);
    ring_wait();
  endtask

  task automatic test_reset_min();
    real release_time;
    power_up();
    generator_start($urandom);

    for (int k = 0; k < 10; k++) begin
      scramble();
      if (k < 6) begin
        // across the trace crossing, from the sampling of beat 1 onwards
        wait_beats();
        send(k, 8 * k, EV_SYNC, core_time[k] + 8);
        core_time[k] += 8;
        while (trace_ctl != 2'b10)
          @(posedge trace_clk);
        @(posedge trace_clk);
        wait_ns(0.5 + 6.9 * k);
      end else begin
        // across the ring handshake of a read
        ring_post(ring_head(8'h00, OP_READ, REG_MSG_COUNT, 0), REPLY_IGNORE, ST_DONE, EXPECT_NONE, 0, 0, 0);
        wait (ring_in_frame === 1'b1);
        wait_ns(40.0 * (22 + 2 * (k - 6)) + 9.7 * k);
      end
      chip_reset_begin();
      beat_queue.delete();
      wait_ns(160.0);
      chip_reset_end();
      release_time = $realtime;
      ring_abandon();
      clear_triggers();
      wait_until(release_time + 2005.0);
      trace_live = 1;
      trigger_timing = 1;
      check_cleared();
    end

    // every reset together: soft bits set, a link reset held, and rst_n inside it
    reg_write(REG_CTRL, 32'h0000_0303);
    ring_wait();
    trace_live = 0;
    model.reset_core();
    forget_tasks();
    ring_post(58'h0, REPLY_IGNORE, ST_NONE, EXPECT_NONE, 0, 0, 0, 8'h00, 0, 130);
    wait (ring_in_frame === 1'b1);
    wait_ns(40.0 * 100);
    chip_reset_begin();
    wait_ns(160.0);
    chip_reset_end();
    release_time = $realtime;
    ring_sync();
    ring_abandon();
    clear_triggers();
    wait_until(release_time + 2005.0);
    trace_live = 1;
    trigger_timing = 1;
    check_cleared();

    // soft resets at their shortest: set and cleared by back-to-back packets
    traffic(100, 8'hFF);
    reg_write(REG_CTRL, 32'h0000_0103);
    reg_write(REG_CTRL, 32'h0000_0003);
    wait (ring_driven >= ring_submitted - 1);
    trace_live = 0;
    model.reset_core();
    forget_tasks();
    ring_sync();
    release_time = ring_end_time;
    clear_triggers();
    wait_trace_edge(release_time + 2605.0);
    trace_live = 1;
    wait_core_ready();
    traffic(100, 8'hFF);
    drain_all();
    check_counters();
    ring_wait();

    reg_write(REG_CTRL, 32'h0000_0203);
    reg_write(REG_CTRL, 32'h0000_0003);
    wait (ring_driven >= ring_submitted - 1);
    trace_live = 0;
    model.reset_trace();
    ring_sync();
    release_time = ring_end_time;
    wait_trace_edge(release_time + 705.0);
    trace_live = 1;
    traffic(200, 8'hFF);
    drain_all();
    check_counters();
    check_tracker(9);
    ring_wait();
  endtask

  // trace errors, queue overflow, late events and ring errors
  task automatic test_errors();
    logic [31:0] drops;
    logic [31:0] base;
    logic [63:0] word;
    int window;
    logic [15:0] unmapped [8];
    unmapped = '{16'h01C, 16'h054, 16'h05C, 16'h0A0, 16'h0FC, 16'h218, 16'h3FC, 16'hFFFC};
    power_up();
    for (int s = 0; s < 8; s++)
      monitor(s, 24 + s);
    reg_write(REG_TABLE_WDATA_LO, bounds_word(2000, 0, 8, 5, 0, 1) & 64'hFFFF_FFFF);
    for (int s = 0; s < 8; s++) begin
      reg_write(REG_TABLE_WDATA_HI, bounds_word(2000, 0, 8, 5, s, 1) >> 32);
      table_select(TBL_BOUNDS, s);
      reg_write(REG_TABLE_CMD, 32'h1);
    end
    ring_wait();
    generator_start(32'h0001_0000);

    // framing and format errors between good messages
    traffic(100, 8'hFF);
    send_beat(2'b11, 32'h0);
    traffic(20, 8'hFF);
    send_beat(2'b01, {17'h0, 3'd2, 4'd1, 8'd20});
    send_beat(2'b11, 32'hFFFF_FFFF);
    send_beat(2'b10, core_time[2] + 8);
    traffic(20, 8'hFF);
    send_beat(2'b10, 32'h1234_5678);
    traffic(20, 8'hFF);
    core_time[5] += 8;
    send_beat(2'b01, {17'h0, 3'd5, 4'd5, 8'd44});
    send(5, 45, EV_SYNC, core_time[5]);
    traffic(20, 8'hFF);
    send_beat(2'b01, {17'h1, 3'd1, 4'd1, 8'd8});
    send_beat(2'b10, core_time[1] + 32'h4000_0000);
    send_beat(2'b01, {1'b1, 16'h0, 3'd1, 4'd1, 8'd8});
    send_beat(2'b10, core_time[1] + 32'h4000_0000);
    send(4, 33, 0, core_time[4] + 32'h4000_0000);
    send(4, 33, 7, core_time[4] + 32'h4000_0000);
    send(4, 33, 15, core_time[4] + 32'h4000_0000);
    traffic(20, 8'hFF);
    core_time[6] += 8;
    send_beat(2'b01, {17'h0, 3'd6, 4'd6, 8'd0});
    send_beat(2'b00, 32'h0);
    send_beat(2'b00, 32'hFFFF_FFFF);
    send_beat(2'b00, 32'h0);
    send_beat(2'b10, core_time[6]);
    traffic(100, 8'hF7);
    wait_beats();
    wait_ns(1500.0);
    check_counters();
    ring_wait();
    drain_all();
    check_counters();
    ring_wait();

    // overflow of core 3 with the merge stopped
    reg_write(REG_CTRL, 32'h0000_0002);
    ring_sync();
    model_hold = 1;
    traffic(290, 8'h08);
    wait_beats();
    wait_ns(500.0);
    reg_read(REG_DROPS_CORE + 16'hC, drops);
    window = 290 - 256 - int'(drops);
    expect_true($sformatf("head window of %0d entries, 3 to 6", window), window >= 3 && window <= 6);
    if (window >= 3 && window <= 6)
      model.set_window(window);
    release_held();
    check_counters();
    check_cores();
    reg_write(REG_CTRL, 32'h0000_0003);
    ring_wait();
    traffic(200, 8'hFF);
    drain_all();
    check_counters();
    check_cores();
    for (int t = 24; t < 32; t += 3)
      check_tracker(t);
    check_histograms(1);
    check_log(0, 4);
    ring_wait();
    check_triggers(1);

    // late events: core 5 falls silent and the holdoff releases past it
    monitor(9, 41);
    table_write(TBL_BOUNDS, 9, bounds_word(1, 0, 4, 4, 3, 1));
    reg_write(REG_HOLDOFF, 32'h0000_1000);
    ring_wait();
    generator_start(latest_time() + 32'h100);
    task_state[41] = 2;
    send(5, 41, EV_ACTIVATE, core_time[5]);
    send(5, 41, EV_START, core_time[5] + 8);
    step_high = 32;
    traffic(300, 8'hDF);
    wait_beats();
    wait_ns(2000.0);
    reg_check(REG_RETIRED);
    ring_wait();
    send(5, 41, EV_FINISH, core_time[5] + 16);
    core_time[5] += 16;
    task_state[41] = 0;
    wait_beats();
    wait_ns(1000.0);
    reg_check(REG_LATE_EVENTS);
    ring_wait();
    drain_all();
    check_counters();
    check_log(model.log_index - 3, 3);
    check_tracker(41);
    ring_wait();
    check_triggers(1);

    // tracker rules: sequence errors, a pending activation, an overrun and saturated offsets
    monitor(20, 151);
    monitor(21, 154);
    table_write(TBL_BOUNDS, 20, bounds_word(30, 10, 2, 1, 4, 1));
    table_write(TBL_BOUNDS, 21, bounds_word(1, 1, 0, 0, 5, 1));
    reg_write(REG_HOLDOFF, 32'h0001_0000);
    ring_wait();
    base = latest_time() + 32'h100;
    for (int c = 0; c < 8; c++)
      send(c, 0, EV_SYNC, base);
    send(2, 150, EV_START, base + 1);
    send(2, 150, EV_PREEMPT, base + 2);
    send(2, 150, EV_RESUME, base + 3);
    send(2, 150, EV_FINISH, base + 4);
    send(2, 151, EV_ACTIVATE, base + 10);
    send(2, 151, EV_ACTIVATE, base + 15);
    send(2, 151, EV_ACTIVATE, base + 19);
    send(2, 151, EV_START, base + 22);
    send(2, 151, EV_PREEMPT, base + 30);
    send(2, 151, EV_RESUME, base + 40);
    send(2, 151, EV_FINISH, base + 50);
    send(2, 152, EV_ACTIVATE, base + 60);
    send(2, 152, EV_START, base + 61);
    send(2, 152, EV_START, base + 62);
    send(2, 152, EV_RESUME, base + 63);
    send(2, 152, EV_PREEMPT, base + 64);
    send(2, 152, EV_PREEMPT, base + 65);
    send(2, 153, EV_ACTIVATE, base + 70);
    send(2, 153, EV_FINISH, base + 71);
    send(2, 154, EV_ACTIVATE, base + 32'h80);
    for (int c = 0; c < 8; c++)
      send(c, 0, EV_SYNC, base + 32'h100);
    wait_beats();
    wait_ns(1000.0);
    for (int t = 150; t < 155; t++)
      check_tracker(t);
    ring_wait();

    // the finish of 151 is timed from its first activation, and the second one takes its place
    table_read(TBL_LOG, model.log_index - 1, word);
    expect_value("log word of the twice activated task", word, {base + 32'd50, 8'd151, 2'b11, 22'd40});
    table_read(TBL_TRACKER_A, 151, word);
    expect_value("tracker A of 151 after its first finish", word[59:56], 4'b0001);
    expect_value("activation time of 151 after its first finish", word[31:0], base + 32'd15);
    send(2, 151, EV_FINISH, base + 32'h180);
    send(2, 152, EV_FINISH, base + 32'h190);
    send(2, 154, EV_START, base + 32'h0180_0000);
    send(2, 154, EV_FINISH, base + 32'h0300_0000);
    for (int c = 0; c < 8; c++)
      send(c, 0, EV_SYNC, base + 32'h0400_0000);
    wait_beats();
    wait_ns(1000.0);
    check_counters();
    for (int t = 150; t < 155; t++)
      check_tracker(t);
    check_histograms(20);
    check_histograms(21);
    check_log(model.log_index - 3, 3);
    ring_wait();
    check_triggers(1);
    core_time[2] = base + 32'h0400_0000;
    generator_start(latest_time() + 32'h100);

    // ring errors
    ring_post(ring_head(8'h00, OP_WRITE, REG_HOLDOFF, 32'h0BAD_0000), REPLY_ANSWER, ST_ERROR, EXPECT_NONE, 0, 0, 0, 8'h5A);
    ring_post(ring_head(8'h00, OP_RESERVED, REG_HOLDOFF, 32'h0BAD_0001), REPLY_ANSWER, ST_ERROR, EXPECT_NONE, 0, 0, 0);
    ring_post(ring_head(8'h02, OP_WRITE, REG_HOLDOFF, 32'h0BAD_0002), REPLY_PASSED, ST_NONE, EXPECT_NONE, 0, 0, 0);

    // a packet damaged before this node must stay damaged for the next one
    ring_post(ring_head(8'h01, OP_WRITE, REG_HOLDOFF, 32'h0BAD_0005), REPLY_PASSED, ST_NONE, EXPECT_NONE, 0, 0, 0, 8'h01);
    ring_post(ring_head(8'h05, OP_READ, REG_HOLDOFF, 32'h0BAD_0006), REPLY_PASSED, ST_NONE, EXPECT_NONE, 0, 0, 0, 8'hC3);
    ring_post(ring_head(8'hFF, OP_WRITE, REG_HOLDOFF, 32'h0BAD_0007), REPLY_PASSED, ST_NONE, EXPECT_NONE, 0, 0, 0, 8'h80);
    ring_post(ring_head(8'h00, OP_NONE, REG_HOLDOFF, 32'h0BAD_0003), REPLY_ANSWER, ST_DONE, EXPECT_NONE, 0, 0, 0);
    ring_post(ring_head(8'h00, OP_WRITE, REG_HOLDOFF, 32'h0BAD_0004), REPLY_IGNORE, ST_NONE, EXPECT_NONE, 0, 0, 0, 8'h00, 60, 60);
    reg_check(REG_HOLDOFF);
    reg_check(REG_HOLDOFF | 16'h3);
    foreach (unmapped[i])
      reg_expect(unmapped[i], 32'h0);
    reg_write(REG_ID, 32'h0);
    reg_write(16'h0400, 32'hFFFF_FFFF);

    // reads and a write of 0 to the start bit start nothing
    reg_check(REG_MBIST_CTRL);
    reg_write(REG_MBIST_CTRL, 32'hFFFF_FFFE);
    reg_check(REG_MBIST_STATUS);
    reg_check(REG_ID);
    reg_check(REG_TABLE_CMD);
    table_write(6, 3, 64'h1234_5678_9ABC_DEF0);
    table_check(6, 3);
    table_check(7, 3);
    table_write(TBL_BOUNDS, 8'h45, bounds_word(77, 66, 5, 4, 3, 0));
    table_check(TBL_BOUNDS, 5);
    table_write(TBL_LOG, 7, 64'hA5A5_0000_1234_5678);
    reg_check(REG_TABLE_RDATA_LO);
    reg_check(REG_TABLE_RDATA_HI);
    table_check(TBL_LOG, 7);
    table_write(TBL_JITTER, 200, 64'h0004_0003_0002_0001);
    table_check(TBL_JITTER, 200);
    reg_check(REG_TABLE_RDATA_LO);
    ring_wait();
  endtask

  // ordering rule cases, each observed through the log
  task automatic test_ordering();
    logic [31:0] base;
    logic [31:0] step;
    int others [6];
    others = '{0, 1, 3, 4, 6, 7};
    power_up();

    // a window filled between select and pop, swept over the phase of the merge slot
    for (int idle = 0; idle < 8; idle++) begin
      for (int c = 2; c < 8; c++)
        send(c, 0, EV_SYNC, 32'h0000_1400);
      send(1, 1, EV_ACTIVATE, 32'h0000_1100);
      repeat (idle)
        send_beat(2'b00, 32'h0);
      send(0, 2, EV_ACTIVATE, 32'h0000_1000);
      send(0, 0, EV_SYNC, 32'h0000_1200);
      wait_beats();
      wait_ns(1000.0);
      reg_check(REG_RETIRED);
      reg_check(REG_LATE_EVENTS);
      ring_wait();
      power_up();
    end
    for (int s = 0; s < 24; s++)
      monitor(s, 100 + s);
    reg_write(REG_TABLE_WDATA_LO, bounds_word(1, 0, 5, 2, 0, 1) & 64'hFFFF_FFFF);
    for (int s = 0; s < 24; s++) begin
      reg_write(REG_TABLE_WDATA_HI, bounds_word(1, 0, 5, 2, s % 8, 1) >> 32);
      table_select(TBL_BOUNDS, s);
      reg_write(REG_TABLE_CMD, 32'h1);
    end
    ring_wait();

    // first message in the upper half of the range, other cores unseen
    base = 32'h9000_0000;
    send(0, 100, EV_ACTIVATE, base + 32'h10);
    send(0, 100, EV_START, base + 32'h20);
    send(0, 100, EV_FINISH, base + 32'h100);
    wait_beats();
    wait_ns(2000.0);
    reg_expect(REG_RETIRED, 32'h0);
    ring_wait();
    send(1, 101, EV_ACTIVATE, base + 32'h30);
    send(1, 101, EV_START, base + 32'h40);
    send(1, 101, EV_FINISH, base + 32'h80);
    for (int c = 2; c < 8; c++)
      send(c, 0, EV_SYNC, base + 32'h200);
    wait_beats();
    wait_ns(1000.0);
    reg_check(REG_RETIRED);
    ring_wait();
    send(1, 0, EV_SYNC, base + 32'h300);
    wait_beats();
    wait_ns(1000.0);
    check_counters();
    check_log(0, 2);
    ring_wait();

    // a run across the wrap of the timestamp
    generator_start(32'hFFFF_F000);
    step_high = 16;
    traffic(700, 8'hFF);
    drain_all();
    check_counters();
    check_log(model.log_index - 4, 4);
    check_histograms(2);
    ring_wait();
    check_triggers(1);

    // core 6 silent: the holdoff alone releases, then a late event
    monitor(10, 110);
    reg_write(REG_HOLDOFF, 32'h0000_0800);
    ring_wait();
    task_state[110] = 2;
    send(6, 110, EV_ACTIVATE, core_time[6] + 8);
    send(6, 110, EV_START, core_time[6] + 16);
    core_time[6] += 16;
    traffic(400, 8'hBF);
    wait_beats();
    wait_ns(2000.0);
    reg_check(REG_RETIRED);
    reg_write(REG_HOLDOFF, 32'h7FFF_FFFF);
    ring_wait();
    traffic(100, 8'hBF);
    wait_beats();
    wait_ns(2000.0);
    reg_check(REG_RETIRED);
    ring_wait();
    send(6, 110, EV_FINISH, core_time[6] + 8);
    core_time[6] += 8;
    task_state[110] = 0;
    wait_beats();
    wait_ns(1000.0);
    reg_write(REG_HOLDOFF, 32'h0001_0000);
    ring_wait();
    drain_all();
    check_counters();
    check_log(model.log_index - 3, 3);
    ring_wait();

    // equal timestamps: heads of two queues, and within one core
    base = latest_time() + 32'h1000;
    for (int c = 0; c < 8; c++)
      send(c, 0, EV_SYNC, base);
    send(5, 115, EV_ACTIVATE, base + 32'h8);
    send(5, 115, EV_START, base + 32'h10);
    send(5, 115, EV_FINISH, base + 32'h100);
    send(2, 112, EV_ACTIVATE, base + 32'h8);
    send(2, 112, EV_START, base + 32'h10);
    send(2, 112, EV_FINISH, base + 32'h100);
    send(3, 113, EV_ACTIVATE, base + 32'h40);
    send(3, 113, EV_START, base + 32'h40);
    send(3, 113, EV_FINISH, base + 32'h40);
    foreach (others[i])
      send(others[i], 0, EV_SYNC, base + 32'h80);
    wait_beats();
    wait_ns(1000.0);
    foreach (others[i])
      send(others[i], 0, EV_SYNC, base + 32'h200);
    send(2, 0, EV_SYNC, base + 32'h200);
    send(5, 0, EV_SYNC, base + 32'h200);
    wait_beats();
    wait_ns(1000.0);
    check_counters();
    check_log(model.log_index - 2, 2);
    check_tracker(113);
    check_histograms(13);
    ring_wait();

    // a lagging core drains its last event, then bursts into its empty queue
    base = base + 32'h1000;
    for (int c = 0; c < 8; c++)
      send(c, 0, EV_SYNC, base);
    for (int t = 104; t < 108; t++) begin
      send(4, t, EV_ACTIVATE, base + 32'h10 * (t - 103));
      send(4, t, EV_START, base + 32'h10 * (t - 103) + 32'h8);
    end
    send(1, 101, EV_ACTIVATE, base + 32'h50);
    send(1, 101, EV_START, base + 32'h58);
    for (int c = 0; c < 8; c++)
      if (c != 1 && c != 4)
        send(c, 0, EV_SYNC, base + 32'h1000);
    send(1, 101, EV_FINISH, base + 32'h100);
    send(4, 104, EV_FINISH, base + 32'h90);
    wait_beats();
    wait_ns(2000.0);
    reg_check(REG_RETIRED);
    ring_wait();
    send(4, 105, EV_FINISH, base + 32'h95);
    wait_beats();
    wait_ns(2000.0);
    reg_check(REG_RETIRED);
    ring_wait();
    send(4, 106, EV_FINISH, base + 32'hF0);
    send(4, 107, EV_FINISH, base + 32'hF8);
    send(4, 108, EV_ACTIVATE, base + 32'h108);
    wait_beats();
    wait_ns(1000.0);
    reg_check(REG_RETIRED);
    ring_wait();
    send(1, 0, EV_SYNC, base + 32'h2000);
    send(4, 108, EV_START, base + 32'h2000);
    send(4, 108, EV_FINISH, base + 32'h2008);
    send(4, 0, EV_SYNC, base + 32'h3000);
    for (int c = 0; c < 8; c++)
      if (c != 4)
        send(c, 0, EV_SYNC, base + 32'h3000);
    wait_beats();
    wait_ns(1500.0);
    check_counters();
    check_log(model.log_index - 6, 6);
    ring_wait();
    check_triggers(1);

    // three finishes in consecutive slots through the histogram pipeline
    for (int s = 0; s < 3; s++)
      monitor(40 + s, 200 + s);
    ring_wait();
    base = latest_time() + 32'h1000;
    for (int c = 0; c < 8; c++)
      send(c, 0, EV_SYNC, base);
    for (int c = 2; c < 8; c++)
      send(c, 0, EV_SYNC, base + 32'h1000);
    for (int t = 0; t < 3; t++)
      send(0, 200 + t, EV_ACTIVATE, base + 32'h10 + t);
    for (int t = 0; t < 3; t++)
      send(0, 200 + t, EV_START, base + 32'h13 + t);
    send(0, 200, EV_FINISH, base + 32'h16);
    send(0, 201, EV_FINISH, base + 32'h1A);
    send(0, 202, EV_FINISH, base + 32'h20);
    wait_beats();
    wait_ns(1000.0);
    send(1, 0, EV_SYNC, base + 32'h2000);
    send(0, 0, EV_SYNC, base + 32'h2000);
    wait_beats();
    wait_ns(1000.0);
    for (int s = 40; s < 43; s++)
      check_histograms(s);
    check_counters();
    ring_wait();

    // a core silent for a whole turn of the timestamp stays unseen
    power_up();
    reg_write(REG_QUIET_LIMIT, 32'h0);
    ring_wait();
    for (int c = 0; c < 8; c++)
      send(c, 0, EV_SYNC, 32'h0000_1000);
    step = 32'h3000_1000;
    for (int k = 0; k < 5; k++) begin
      for (int c = 1; c < 8; c++)
        send(c, 0, EV_SYNC, step);
      step += 32'h3000_0000;
    end
    send(1, 1, EV_ACTIVATE, 32'h0000_0F00);
    for (int c = 2; c < 8; c++)
      send(c, 0, EV_SYNC, 32'h0000_1000);
    wait_beats();
    wait_ns(100 * clk_period);
    reg_check(REG_RETIRED);
    ring_wait();
    send(0, 2, EV_ACTIVATE, 32'h0000_0E00);
    wait_beats();
    wait_ns(1000.0);
    reg_check(REG_RETIRED);
    reg_check(REG_LATE_EVENTS);
    ring_wait();
    for (int c = 0; c < 8; c++)
      send(c, 0, EV_SYNC, 32'h0002_0000);
    wait_beats();
    wait_ns(1000.0);
    check_counters();
    ring_wait();

    // a last retired timestamp half a range old is dropped
    power_up();
    reg_write(REG_QUIET_LIMIT, 32'h0);
    ring_wait();
    for (int c = 0; c < 8; c++)
      send(c, 0, EV_SYNC, 32'h0000_1000);
    send(0, 3, EV_ACTIVATE, 32'h0000_1000);
    step = 32'h0000_2000;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 8; c++)
        send(c, 0, EV_SYNC, step);
      step += 32'h3000_0000;
    end
    send(0, 4, EV_ACTIVATE, 32'h9000_2000);
    for (int c = 0; c < 8; c++)
      send(c, 0, EV_SYNC, 32'h9001_0000);
    wait_beats();
    wait_ns(1000.0);
    check_counters();
    reg_expect(REG_LATE_EVENTS, 32'h0);
    reg_expect(REG_RETIRED, 32'h2);
    ring_wait();
  endtask

  // ring table accesses against events of the same entries

  function automatic int finishes_between(real first, real last);
    int count;
    count = 0;
    foreach (finish_times[i])
      if (finish_times[i] >= first && finish_times[i] <= last)
        count++;
    return count;
  endfunction

  // task 9 on core 1 takes 320 ticks and starts 24 after activation, four instances between syncs
  task automatic task9_stream();
    logic [31:0] t;
    stream_active = 1;
    while (!stop_traffic) begin
      for (int i = 0; i < 4; i++) begin
        t = core_time[1];
        send(1, 9, EV_ACTIVATE, t + 8);
        send(1, 9, EV_START, t + 32);
        send(1, 9, EV_FINISH, t + 328);
        core_time[1] = t + 328;
        pace();
      end
      for (int c = 0; c < 8; c++)
        if (c != 1) begin
          core_time[c] = core_time[1] + 8 * c - 8;
          send(c, 0, EV_SYNC, core_time[c]);
        end
      pace();
    end
    stream_active = 0;
  endtask

  task automatic test_ring_tables();
    logic [31:0] t;
    logic [63:0] word;
    logic [63:0] written;
    real write_start;
    real write_end;
    real read_start;
    real read_end;
    int low;
    int high;
    int count;
    int lost;
    int finishes;
    logic [31:0] seq_before;
    logic [31:0] seq_now;
    logic [15:0] response_base;
    logic [15:0] jitter_base;
    power_up();

    // response bin 15 and jitter bin 15 of slot 5, both in word 23 at bits 63:48
    monitor(5, 9);
    table_write(TBL_BOUNDS, 5, bounds_word(0, 0, 0, 0, 0, 0));
    ring_wait();
    generator_start(32'h0300_0000);
    for (int c = 0; c < 8; c++)
      send(c, 0, EV_SYNC, core_time[c]);
    model.watch(9);
    finish_times.delete();
    start_task9();

    // histogram word written and read while its counter counts
    for (int k = 1; k <= 4; k++) begin
      written = 0;
      written[63:48] = 16'h1000 * k;
      table_select(TBL_RESPONSE, 23);
      reg_write(REG_TABLE_WDATA_LO, written[31:0]);
      reg_write(REG_TABLE_WDATA_HI, written[63:32]);
      ring_sync();
      write_start = $realtime;
      reg_write(REG_TABLE_CMD, 32'h1);
      ring_sync();
      write_end = ring_end_time;
      table_select(TBL_RESPONSE, 23);
      ring_sync();
      read_start = $realtime;
      reg_write(REG_TABLE_CMD, 32'h0);
      ring_sync();
      read_end = ring_end_time;
      reg_read(REG_TABLE_RDATA_LO, word[31:0]);
      reg_read(REG_TABLE_RDATA_HI, word[63:32]);
      low = finishes_between(write_end, read_start - 1000.0);
      high = finishes_between(write_start - 1500.0, read_end);
      count = int'(word[63:48]) - int'(written[63:48]);
      expect_true($sformatf("response counter 0x%0h after writing 0x%0h, %0d to %0d finishes between", word[63:48], written[63:48], low, high),
                  word[47:0] == 48'h0 && count >= low && count <= high);
      table_read(TBL_TRACKER_A, 9, word);
      expect_true($sformatf("tracker A of task 9 read 0x%0h, a state it never had", word), model.watch_match(TBL_TRACKER_A, word));
      table_read(TBL_TRACKER_B, 9, word);
      expect_true($sformatf("tracker B of task 9 read 0x%0h, a state it never had", word), model.watch_match(TBL_TRACKER_B, word));
    end
    stop_stream();
    sync_cores(8'hFF, 64);
    wait_beats();
    wait_ns(2000.0);
    table_read(TBL_RESPONSE, 23, word);
    response_base = word[63:48];
    model.table_poke(TBL_RESPONSE, 23, word);
    table_check(TBL_JITTER, 23);
    check_counters();
    ring_wait();
    model.watch(-1);

    // tracker entry cleared while the task runs
    table_read(TBL_JITTER, 23, word);
    jitter_base = word[63:48];
    reg_read(REG_SEQ_ERRORS, seq_before);
    finishes = finishes_sampled;
    start_task9();
    for (int k = 0; k < 4; k++) begin
      table_write(TBL_TRACKER_A, 9, 64'h0);
      ring_sync();
      wait_ns(190.0 * k);
    end
    stop_stream();
    sync_cores(8'hFF, 64);
    wait_beats();
    wait_ns(2000.0);
    finishes = finishes_sampled - finishes;

    reg_read(REG_SEQ_ERRORS, seq_now);
    table_read(TBL_RESPONSE, 23, word);
    count = int'(word[63:48]) - int'(response_base);
    lost = finishes - count;
    expect_true($sformatf("%0d finishes while clearing, response counter added %0d", finishes, count), lost >= 0 && lost <= 4);
    expect_true($sformatf("%0d sequence errors for %0d lost results", seq_now - seq_before, lost),
                seq_now - seq_before >= lost && seq_now - seq_before <= 2 * lost);
    model.table_poke(TBL_RESPONSE, 23, word);
    table_read(TBL_JITTER, 23, word);
    expect_value("jitter counter of task 9", word[63:48], jitter_base + 16'(count));
    model.table_poke(TBL_JITTER, 23, word);
    model.set_counter(REG_SEQ_ERRORS, seq_now);
    model.table_poke(TBL_TRACKER_A, 9, 64'h0);
    model.table_poke(TBL_TRACKER_B, 9, 64'h0);

    // the pipeline after the contention
    generator_start(latest_time() + 32'h100);
    traffic(300, 8'hFF);
    drain_all();
    check_counters();
    check_histograms(5);
    check_tracker(9);
    ring_wait();

    // entries written over the ring, then carried on by events
    monitor(6, 77);
    table_write(TBL_BOUNDS, 6, bounds_word(1, 1, 0, 0, 3, 1));
    t = latest_time() + 32'h100;
    word = 0;
    word[31:0] = t;
    word[55:32] = 24'h10;
    word[56] = 1;
    word[57] = 1;
    word[59] = 1;
    table_write(TBL_TRACKER_A, 77, word);
    word = 0;
    word[24:0] = 25'h20;
    word[48:25] = 24'h100;
    table_write(TBL_TRACKER_B, 77, word);
    table_write(TBL_RESPONSE, 6 * 4 + 3, 64'hFFFF_0000_0000_0000);
    check_tracker(77);
    ring_wait();
    for (int c = 0; c < 8; c++)
      send(c, 0, EV_SYNC, t);
    send(1, 77, EV_RESUME, t + 32'h40);
    send(1, 77, EV_FINISH, t + 32'h80);
    send(1, 77, EV_START, t + 32'h110);
    for (int c = 0; c < 8; c++)
      send(c, 0, EV_SYNC, t + 32'h200);
    wait_beats();
    wait_ns(1000.0);
    check_tracker(77);
    check_histograms(6);
    ring_wait();

    // an execution time pushed past its saturation by a written entry
    word = 0;
    word[31:0] = t + 32'h200;
    word[56] = 1;
    word[57] = 1;
    word[58] = 1;
    table_write(TBL_TRACKER_A, 77, word);
    word = 0;
    word[24:0] = 25'h0FF_FFF0;
    table_write(TBL_TRACKER_B, 77, word);
    ring_wait();
    send(1, 77, EV_PREEMPT, t + 32'h300);
    for (int c = 0; c < 8; c++)
      send(c, 0, EV_SYNC, t + 32'h400);
    wait_beats();
    wait_ns(1000.0);
    check_tracker(77);
    ring_wait();
    send(1, 77, EV_FINISH, t + 32'h500);
    for (int c = 0; c < 8; c++)
      send(c, 0, EV_SYNC, t + 32'h600);
    wait_beats();
    wait_ns(1000.0);
    check_counters();
    check_tracker(77);
    check_histograms(6);
    check_log(model.log_index - 2, 2);
    ring_wait();
    check_triggers(1);

    // a histogram write in the slot just before a finish of the same word, swept over the slot phase
    table_write(TBL_TRACKER_A, 9, 64'h0);
    table_write(TBL_TRACKER_B, 9, 64'h0);
    table_select(TBL_RESPONSE, 23);
    reg_write(REG_TABLE_WDATA_LO, 32'h0);
    ring_wait();
    count = 0;
    for (int k = 0; k < 24; k++) begin
      t = latest_time() + 32'h100;
      for (int c = 2; c < 8; c++)
        send(c, 0, EV_SYNC, t + 32'h400);
      send(1, 9, EV_ACTIVATE, t + 8);
      send(1, 9, EV_START, t + 32);
      send(0, 0, EV_SYNC, t + 100);
      send(1, 9, EV_FINISH, t + 328);
      for (int c = 0; c < 8; c++)
        core_time[c] = t + 32'h400;
      written = 0;
      written[63:48] = 16'h2000 + 16'h100 * k;
      reg_write(REG_TABLE_WDATA_HI, written[63:32]);
      ring_sync();
      wait_beats();
      reg_write(REG_TABLE_CMD, 32'h1);

      // the sync that frees the finish moves one trace_clk cycle per pass, from 160 ns before the packet ends
      wait (ring_in_frame === 1'b1);
      wait_ns(68 * 40.0 - 160.0 + 10.0 * k);
      send(0, 0, EV_SYNC, t + 32'h400);
      ring_wait();
      wait_beats();
      reg_write(REG_TABLE_CMD, 32'h0);
      reg_read(REG_TABLE_RDATA_HI, word[63:32]);
      expect_true($sformatf("response counter 0x%0h after writing 0x%0h next to a finish", word[63:48], written[63:48]),
                  word[63:48] == written[63:48] || word[63:48] == written[63:48] + 16'd1);
      if (word[63:48] == written[63:48] + 16'd1)
        count++;
      written[63:48] = word[63:48];
      model.table_poke(TBL_RESPONSE, 23, written);
    end
    $display("histogram write ahead of the finish in %0d of 24 slot phases", count);
    expect_true("the sweep places the finish both before and after the write", count > 0 && count < 24);
    wait_ns(1000.0);
    check_counters();
    check_histograms(5);
    check_tracker(9);
    ring_wait();
  endtask

  task automatic start_task9();
    stop_traffic = 0;
    fork
      task9_stream();
    join_none
    wait (stream_active);
  endtask

  // merge output to trig_out, seen from the pins
  task automatic test_trigger_latency();
    real worst;
    real latency;
    real sample_time;
    logic [31:0] t;
    power_up();
    monitor(2, 20);
    table_write(TBL_BOUNDS, 2, bounds_word(1, 0, 4, 4, 6, 1));
    ring_wait();
    generator_start(32'h0500_0000);
    worst = 0.0;
    for (int k = 0; k < 10; k++) begin
      t = latest_time() + 32'h100;
      for (int c = 0; c < 8; c++)
        if (c != 2)
          send(c, 0, EV_SYNC, t + 32'h1000);
      send(2, 20, EV_ACTIVATE, t);
      send(2, 20, EV_START, t + 8);
      for (int c = 0; c < 8; c++)
        core_time[c] = t + 32'h1000;
      wait_beats();
      wait_ns(1000.0 + 1.3 * k);
      send(2, 20, EV_FINISH, t + 32'h40);
      wait_beats();
      sample_time = last_beat1_time;
      latency = 1.0e6;
      for (int i = 0; i < 100; i++) begin
        @(posedge trig_clk);
        if (trig_out[6]) begin
          latency = $realtime - sample_time;
          break;
        end
      end
      expect_true($sformatf("finish to trig_out[6] in %0.2f ns", latency), latency <= 175.0);
      if (latency > worst)
        worst = latency;
      wait_ns(500.0);
    end
    $display("FIGURE trigger_latency_ns %0.2f", worst);
    check_triggers(1);

    // CTRL.trigger_enable off keeps the pins low but still logs
    reg_write(REG_CTRL, 32'h0000_0001);
    ring_wait();
    t = latest_time() + 32'h100;
    send(2, 20, EV_ACTIVATE, t);
    send(2, 20, EV_START, t + 8);
    send(2, 20, EV_FINISH, t + 32'h40);
    for (int c = 0; c < 8; c++)
      send(c, 0, EV_SYNC, t + 32'h2000);
    wait_beats();
    wait_ns(1000.0);
    check_counters();
    check_log(0, 11);
    ring_wait();
    check_triggers(1);
  endtask

  // quiet flush and the reload of the ordering state after it
  task automatic test_quiet();
    logic [31:0] status;
    logic [31:0] low;
    power_up();
    for (int s = 0; s < 8; s++)
      monitor(s, 8 * s + 1);
    reg_write(REG_TABLE_WDATA_LO, bounds_word(1, 0, 6, 2, 0, 1) & 64'hFFFF_FFFF);
    for (int s = 0; s < 8; s++) begin
      reg_write(REG_TABLE_WDATA_HI, bounds_word(1, 0, 6, 2, s, 1) >> 32);
      table_select(TBL_BOUNDS, s);
      reg_write(REG_TABLE_CMD, 32'h1);
    end
    monitor(12, 25);
    reg_write(REG_HOLDOFF, 32'h7FFF_FFFF);
    reg_write(REG_QUIET_LIMIT, 32'd400);
    ring_wait();
    generator_start(32'h0600_0000);

    // core 3 never speaks, so only the flush releases
    traffic(300, 8'hF7);
    wait_beats();
    reg_check(REG_RETIRED);
    reg_expect(REG_STATUS, 32'h8, 32'h8);
    ring_wait();
    wait_ns(400 * clk_period + 3000.0);
    quiet_check();
    check_counters();
    check_log(0, 4);
    ring_wait();
    check_triggers(1);
    reg_read(REG_STATUS, status);
    expect_value("STATUS after the flush", status[2:0], 3'b000);

    // seen and the last retired timestamp reload after the flush
    low = latest_time() - 32'h800;
    send(3, 25, EV_ACTIVATE, low);
    send(3, 25, EV_START, low + 8);
    send(3, 25, EV_FINISH, low + 32'h40);
    core_time[3] = low + 32'h40;
    traffic(100, 8'h77);
    wait_beats();
    reg_check(REG_RETIRED);
    ring_wait();
    wait_ns(400 * clk_period + 3000.0);
    quiet_check();
    check_counters();
    check_log(model.log_index - 3, 3);
    ring_wait();

    // a limit of a few thousand cycles
    reg_write(REG_QUIET_LIMIT, 32'd2560);
    ring_wait();
    traffic(100, 8'hF7);
    wait_beats();
    reg_check(REG_RETIRED);
    ring_wait();
    wait_until(last_message_time + 1500 * clk_period);
    reg_check(REG_RETIRED);
    ring_wait();
    wait_until(last_message_time + 2560 * clk_period + 3000.0);
    quiet_check();
    check_counters();
    ring_wait();

    // QUIET_LIMIT 0 turns the flush off
    reg_write(REG_QUIET_LIMIT, 32'd0);
    ring_wait();
    traffic(100, 8'hF7);
    wait_beats();
    wait_ns(8000.0);
    reg_check(REG_RETIRED);
    ring_wait();
    drain_all();
    check_counters();
    ring_wait();
    check_triggers(1);
  endtask

  initial begin
    model = new();
    started = 0;
    errors = 0;
    checks = 0;
    seed = 1;
    trace_live = 0;
    trace_uncertain = 0;
    model_hold = 0;
    uncertain_messages = 0;
    finishes_sampled = 0;
    sampled_head = 0;
    last_message_time = 0.0;
    last_beat1_time = 0.0;
    stop_traffic = 0;
    stream_active = 0;
    syncs_only = 0;
    ring_ignore = 0;
    ring_end_time = 0.0;
    rx_bits = 0;
    rx_count = 0;
    ring_last_data = 0;
    last_trig_rise = 0.0;
    trigger_watch = 0;
    trigger_timing = 0;
    for (int p = 0; p < 8; p++)
      pin_highs[p] = 0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    trace_ctl = 2'b00;
    trace_data = 32'h0;
    ring_in = 1'b0;
    ring_in_frame = 1'b0;
    generator_start(32'h0);

    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    trace_launch = 1.0 + 0.001 * $urandom_range(0, 3500);
    ring_launch = 2.0 + 0.001 * $urandom_range(0, 14000);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("test %s, seed %0d, trace data %0.3f ns and ring data %0.3f ns after their clocks", test, seed, trace_launch, ring_launch);

    case (test)
      "workload", "virus", "mbist", "resets", "reset_min", "errors", "ordering", "ring_tables", "trigger_latency", "quiet":
        started = 1;
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase
  end

  // each run in its own process keeps the simulator's functions small
  initial begin
    wait (started);
    if (test == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "virus") begin
      test_virus();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "mbist") begin
      test_mbist();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "reset_min") begin
      test_reset_min();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "ordering") begin
      test_ordering();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "ring_tables") begin
      test_ring_tables();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "trigger_latency") begin
      test_trigger_latency();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "quiet") begin
      test_quiet();
      finish_run();
    end
  end

endmodule
