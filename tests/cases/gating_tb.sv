`timescale 1ns / 1ps

module gating_tb;

  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_HOLDOFF = 16'h00C;
  localparam logic [15:0] REG_QUIET_LIMIT = 16'h010;
  localparam logic [15:0] REG_MBIST_CTRL = 16'h014;
  localparam logic [15:0] REG_MBIST_STATUS = 16'h018;
  localparam logic [15:0] REG_MSG_COUNT = 16'h020;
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

  localparam int TBL_BOUNDS = 5;

  localparam int COUNTERS = 20;
  localparam logic [31:0] TOP = 32'hFFFF_FFFF;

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
    if (errors <= 40)
      $display("CASE FAIL at %0.1f ns: %s", $realtime, text);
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
    expect_value("macro cycles with A_REN or A_WEN high while A_MEN was low", enable_log::breaches, 0);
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

  initial begin
    clk_period = 7.299;
    void'($value$plusargs("period_ns=%f", clk_period));
    $display("case clock period %0.3f ns", clk_period);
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
    real limit_us;
    limit_us = 20000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog expired");
    finish_run();
  end

  // trace port, one beat per trace_clk cycle, launched 2 ns after the edge
  logic [33:0] beats [$];
  logic [31:0] now_ts;

  always @(posedge trace_clk) begin
    #2.0;
    if (beats.size() != 0)
      {trace_ctl, trace_data} = beats.pop_front();
    else
      {trace_ctl, trace_data} = 34'h0;
  end

  task automatic send_beat(logic [1:0] ctl, logic [31:0] data);
    beats.push_back({ctl, data});
    while (beats.size() > 8)
      @(posedge trace_clk);
  endtask

  task automatic send_at(int core, int task_id, int code, logic [31:0] timestamp);
    send_beat(2'b01, {17'h0, core[2:0], code[3:0], task_id[7:0]});
    send_beat(2'b10, timestamp);
  endtask

  task automatic send(int core, int task_id, int code);
    now_ts += 4;
    send_at(core, task_id, code, now_ts);
  endtask

  task automatic wait_beats();
    while (beats.size() != 0 || trace_ctl != 2'b00)
      @(posedge trace_clk);
    @(posedge trace_clk);
  endtask

  // a sync from every core releases every stored event by the minimum rule
  task automatic release_all();
    now_ts += 64;
    for (int c = 0; c < 8; c++)
      send_at(c, 0, EV_SYNC, now_ts);
    wait_beats();
    #2000.0;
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
    if (reply_bits != 68)
      fail($sformatf("ring access to 0x%03h came back in %0d bits", address, reply_bits));
    else if (reply[7:0] !== 8'hFF || crc8(reply[57:0]) !== reply[65:58])
      fail($sformatf("ring access to 0x%03h came back with node 0x%02h or a bad CRC", address, reply[7:0]));
    else if (reply[67:66] !== ST_DONE)
      fail($sformatf("ring access to 0x%03h has status %b", address, reply[67:66]));
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ring_access(OP_WRITE, address, data, ignored);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    ring_access(OP_READ, address, 32'h0, data);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int i = 0; i < 60; i++) begin
      reg_read(REG_STATUS, status);
      if (status[2:0] == 3'b000)
        return;
    end
    fail("STATUS never showed the core out of reset");
  endtask

  // statistics counters, judged in the middle of every core cycle against the load rule of release 1.0:
  // a pulse adds one unless the count is 0xFFFF_FFFF, and every core reset clears it
  string counter_names [COUNTERS] = '{
    "MSG_COUNT", "FORMAT_ERRORS", "FRAMING_ERRORS", "FIFO_LOST", "DROPS", "LATE_EVENTS", "RETIRED",
    "BUSY_CYCLES", "VIOLATIONS", "SEQ_ERRORS", "ACT_OVERRUNS", "PARITY_ERRORS", "DROPS_CORE0",
    "DROPS_CORE1", "DROPS_CORE2", "DROPS_CORE3", "DROPS_CORE4", "DROPS_CORE5", "DROPS_CORE6", "DROPS_CORE7"
  };

  localparam int C_MSG = 0;
  localparam int C_FORMAT = 1;
  localparam int C_FRAMING = 2;
  localparam int C_FIFO_LOST = 3;
  localparam int C_DROPS = 4;
  localparam int C_LATE = 5;
  localparam int C_RETIRED = 6;
  localparam int C_BUSY = 7;
  localparam int C_VIOLATIONS = 8;
  localparam int C_SEQ = 9;
  localparam int C_OVERRUNS = 10;
  localparam int C_PARITY = 11;
  localparam int C_DROPS_CORE = 12;

  function automatic logic [15:0] counter_address(int index);
    return index < C_DROPS_CORE ? REG_MSG_COUNT + 16'(4 * index) : REG_DROPS_CORE + 16'(4 * (index - C_DROPS_CORE));
  endfunction

  wire block_clk = dut.u_core.u_reg_block.clk;
  wire core_rst_n = dut.u_core.u_reg_block.core_rst_n;
  wire [COUNTERS-1:0] count_pulse = dut.u_core.u_reg_block.count_pulse;

  logic watch_counters;
  logic [31:0] counter_model [COUNTERS];
  logic [31:0] deposit_value [COUNTERS];
  logic [COUNTERS-1:0] deposit_request;
  int counter_pulses [COUNTERS];
  int counter_held [COUNTERS];
  int counter_mismatches;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    wire [31:0] count = dut.u_core.u_reg_block.g_counter[i].count_q;

    always @(negedge block_clk) begin
      if (core_rst_n !== 1'b1)
        counter_model[i] = 32'd0;
      if (watch_counters && count !== counter_model[i]) begin
        counter_mismatches++;
        fail($sformatf("%s holds 0x%08h, the load rule gives 0x%08h", counter_names[i], count, counter_model[i]));
        counter_model[i] = count;
      end

      // The deposit is forced and released at once in the low phase, after which the register keeps the
      // value until its gated clock loads it again.
      if (deposit_request[i]) begin
        if (count_pulse[i] !== 1'b0)
          fail($sformatf("%s was deposited in a cycle with a pulse", counter_names[i]));
        force dut.u_core.u_reg_block.g_counter[i].count_q = deposit_value[i];
        release dut.u_core.u_reg_block.g_counter[i].count_q;
        counter_model[i] = deposit_value[i];
        deposit_request[i] = 1'b0;
      end

      if (core_rst_n === 1'b1 && count_pulse[i] === 1'b1) begin
        counter_pulses[i]++;
        if (counter_model[i] == TOP)
          counter_held[i]++;
        else
          counter_model[i]++;
      end
    end
  end

  task automatic deposit_quietly(int index, logic [31:0] value);
    deposit_value[index] = value;
    deposit_request[index] = 1'b1;
    while (deposit_request[index])
      @(posedge block_clk);
  endtask

  task automatic deposit(int index, logic [31:0] value);
    deposit_quietly(index, value);
    $display("counter %s deposited at 0x%08h", counter_names[index], value);
  endtask

  task automatic deposit_all(logic [31:0] value);
    for (int i = 0; i < COUNTERS; i++)
      deposit_quietly(i, value);
    $display("every counter deposited at 0x%08h", value);
  endtask

  task automatic counter_expect(int index, logic [31:0] want);
    logic [31:0] data;
    reg_read(counter_address(index), data);
    expect_value(counter_names[index], data, want);
  endtask

  task automatic all_counters_expect(logic [31:0] want, string when);
    for (int i = 0; i < COUNTERS; i++) begin
      logic [31:0] data;
      reg_read(counter_address(i), data);
      expect_value($sformatf("%s %s", counter_names[i], when), data, want);
    end
  endtask

  // the other gated groups of reg_block, judged against the values written over the ring
  localparam int REGISTERS = 6;
  localparam int R_HOLDOFF = 0;
  localparam int R_QUIET_LIMIT = 1;
  localparam int R_TABLE_ADDR = 2;
  localparam int R_WDATA_LO = 3;
  localparam int R_WDATA_HI = 4;
  localparam int R_RDATA = 5;

  string register_names [REGISTERS] = '{
    "HOLDOFF", "QUIET_LIMIT", "TABLE_ADDR", "TABLE_WDATA_LO", "TABLE_WDATA_HI", "TABLE_RDATA"
  };

  wire [63:0] register_value [REGISTERS];

  assign register_value[R_HOLDOFF] = {32'd0, dut.u_core.u_reg_block.holdoff_q};
  assign register_value[R_QUIET_LIMIT] = {40'd0, dut.u_core.u_reg_block.quiet_limit_q};
  assign register_value[R_TABLE_ADDR] = {32'd0, dut.u_core.u_reg_block.table_addr_q};
  assign register_value[R_WDATA_LO] = {32'd0, dut.u_core.u_reg_block.table_wdata_lo_q};
  assign register_value[R_WDATA_HI] = {32'd0, dut.u_core.u_reg_block.table_wdata_hi_q};
  assign register_value[R_RDATA] = dut.u_core.u_reg_block.table_rdata_q;

  logic watch_registers;
  logic [63:0] register_model [REGISTERS];
  logic [63:0] register_next [REGISTERS];
  logic [REGISTERS-1:0] register_moving;
  int register_changes [REGISTERS];
  int register_mismatches;

  // A register may take its next value only while the access that loads it is under way. A wrong
  // value is reported once, and the model keeps the right one for the reads over the ring.
  logic [REGISTERS-1:0] register_wrong;

  always @(negedge block_clk) begin
    if (watch_registers) begin
      for (int r = 0; r < REGISTERS; r++) begin
        if (register_value[r] === register_model[r] || register_moving[r] && register_value[r] === register_next[r]) begin
          register_wrong[r] = 1'b0;
        end else if (!register_wrong[r]) begin
          register_wrong[r] = 1'b1;
          register_mismatches++;
          fail($sformatf("%s changed to 0x%0h, expected 0x%0h", register_names[r], register_value[r],
                         register_moving[r] ? register_next[r] : register_model[r]));
        end
      end
    end
  end

  function automatic void expect_load(int r, logic [63:0] value);
    register_next[r] = value;
    register_moving[r] = 1'b1;
  endfunction

  function automatic void settle();
    for (int r = 0; r < REGISTERS; r++) begin
      if (register_moving[r]) begin
        if (register_next[r] !== register_model[r])
          register_changes[r]++;
        register_model[r] = register_next[r];
      end
    end
    register_moving = '0;
  endfunction

  // table words as written, tracker, histogram and log zeroed by every core reset and bounds by rst_n
  logic [63:0] table_words [int];

  function automatic int table_key(logic [10:0] address);
    return address[10:8] == TBL_BOUNDS ? {address[10:8], 2'b00, address[5:0]} : int'(address);
  endfunction

  function automatic void core_part_reset();
    int keys [$];
    register_model[R_TABLE_ADDR] = 0;
    register_model[R_WDATA_LO] = 0;
    register_model[R_WDATA_HI] = 0;
    register_model[R_RDATA] = 0;
    foreach (table_words[key])
      if (key[10:8] != TBL_BOUNDS)
        keys.push_back(key);
    foreach (keys[k])
      table_words.delete(keys[k]);
  endfunction

  // Every host write goes through here, so that the model knows which register it loads. The last three
  // counts tell how often TABLE_RDATA was tried: loaded with a word, cleared from a word, and kept through
  // a write with bit 0 clear while table 6 or 7 was selected.
  int table_writes;
  int rdata_loads;
  int rdata_clears;
  int rdata_kept;

  task automatic host_write(logic [15:0] address, logic [31:0] data);
    logic [13:0] word;
    logic [10:0] selected;
    word = address[15:2];
    selected = register_model[R_TABLE_ADDR][10:0];
    if (selected[10:8] > TBL_BOUNDS && register_model[R_RDATA] != 0 && !data[0] && word != REG_TABLE_CMD[15:2])
      rdata_kept++;
    case (word)
      REG_HOLDOFF[15:2]: expect_load(R_HOLDOFF, data);
      REG_QUIET_LIMIT[15:2]: expect_load(R_QUIET_LIMIT, data[23:0]);
      REG_TABLE_ADDR[15:2]: expect_load(R_TABLE_ADDR, data[10:0]);
      REG_TABLE_WDATA_LO[15:2]: expect_load(R_WDATA_LO, data);
      REG_TABLE_WDATA_HI[15:2]: expect_load(R_WDATA_HI, data);
      REG_TABLE_CMD[15:2]: begin
        if (!data[0]) begin
          expect_load(R_RDATA, selected[10:8] <= TBL_BOUNDS && table_words.exists(table_key(selected))
                               ? table_words[table_key(selected)] : 64'd0);
          if (register_next[R_RDATA] != 0)
            rdata_loads++;
          else if (register_model[R_RDATA] != 0)
            rdata_clears++;
        end else if (selected[10:8] <= TBL_BOUNDS) begin
          table_words[table_key(selected)] = {register_model[R_WDATA_HI][31:0], register_model[R_WDATA_LO][31:0]};
          table_writes++;
        end
      end
      default: ;
    endcase
    reg_write(address, data);
    settle();
  endtask

  task automatic registers_expect(string when);
    logic [31:0] data;
    logic [31:0] high;
    reg_read(REG_HOLDOFF, data);
    expect_value({"HOLDOFF ", when}, data, register_model[R_HOLDOFF]);
    reg_read(REG_QUIET_LIMIT, data);
    expect_value({"QUIET_LIMIT ", when}, data, register_model[R_QUIET_LIMIT]);
    reg_read(REG_TABLE_ADDR, data);
    expect_value({"TABLE_ADDR ", when}, data, register_model[R_TABLE_ADDR]);
    reg_read(REG_TABLE_WDATA_LO, data);
    expect_value({"TABLE_WDATA_LO ", when}, data, register_model[R_WDATA_LO]);
    reg_read(REG_TABLE_WDATA_HI, data);
    expect_value({"TABLE_WDATA_HI ", when}, data, register_model[R_WDATA_HI]);
    reg_read(REG_TABLE_RDATA_LO, data);
    reg_read(REG_TABLE_RDATA_HI, high);
    expect_value({"TABLE_RDATA ", when}, {high, data}, register_model[R_RDATA]);
  endtask

  task automatic table_write(int id, int index, logic [63:0] word);
    host_write(REG_TABLE_ADDR, {21'd0, id[2:0], index[7:0]});
    host_write(REG_TABLE_WDATA_LO, word[31:0]);
    host_write(REG_TABLE_WDATA_HI, word[63:32]);
    host_write(REG_TABLE_CMD, 32'h1);
  endtask

  task automatic table_read(int id, int index);
    host_write(REG_TABLE_ADDR, {21'd0, id[2:0], index[7:0]});
    host_write(REG_TABLE_CMD, 32'h0);
  endtask

  // resets, with the model following each
  task automatic power_up();
    expect_load(R_HOLDOFF, 64'h0001_0000);
    expect_load(R_QUIET_LIMIT, 64'h01_0000);
    for (int r = R_TABLE_ADDR; r < REGISTERS; r++)
      expect_load(r, 64'd0);
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    #2100.0;
    settle();
    core_part_reset();
    table_words.delete();
    wait_core_ready();
  endtask

  task automatic core_reset();
    expect_load(R_TABLE_ADDR, 0);
    expect_load(R_WDATA_LO, 0);
    expect_load(R_WDATA_HI, 0);
    expect_load(R_RDATA, 0);
    reg_write(REG_CTRL, 32'h0000_0103);
    reg_write(REG_CTRL, 32'h0000_0003);
    core_part_reset();
    settle();
    wait_core_ready();
  endtask

  task automatic run_mbist();
    logic [31:0] status;
    expect_load(R_TABLE_ADDR, 0);
    expect_load(R_WDATA_LO, 0);
    expect_load(R_WDATA_HI, 0);
    expect_load(R_RDATA, 0);
    reg_write(REG_MBIST_CTRL, 32'h1);
    status = 0;
    for (int polls = 0; polls < 60 && status[1] !== 1'b1; polls++) begin
      #1000.0;
      reg_read(REG_MBIST_STATUS, status);
    end
    expect_value("MBIST_STATUS at the end of the self-test", status, 32'h2);
    core_part_reset();
    table_words.delete();
    settle();
    wait_core_ready();
  endtask

  // the bounds word of a slot whose finishes break a response bound of one tick, with no trigger
  task automatic watch_task(int slot, int task_id);
    host_write(REG_MONITOR + 16'(4 * slot), {23'h0, 1'b1, task_id[7:0]});
    table_write(TBL_BOUNDS, slot, 64'd1);
  endtask

  // two runs of lost messages with clk far below its rating: twelve messages between two slow edges
  // fill the FIFO and lose four, and three more find it full again
  task automatic lose_messages();
    real rated_period;
    rated_period = clk_period;
    @(negedge clk);
    clk_period = 1000.0;
    repeat (2)
      @(posedge clk);
    #50.0;
    for (int i = 0; i < 12; i++)
      send(i % 8, 0, EV_SYNC);
    repeat (3)
      @(posedge clk);
    #200.0;
    for (int i = 0; i < 3; i++)
      send(i % 8, 0, EV_SYNC);
    wait_beats();
    @(posedge clk);
    #200.0;
    @(negedge clk);
    clk_period = rated_period;
    #2000.0;
  endtask

  task automatic fill_queues(int events);
    for (int i = 0; i < events; i++)
      for (int c = 0; c < 8; c++)
        send(c, 8 + c, EV_START);
    wait_beats();
    #2000.0;
  endtask

  string queue3_macro = "u_core.g_queue[3].u_core_queue.u_sram.u_macro";

  // Each counter is deposited below the top, counts real pulses from the pins up to 0xFFFF_FFFF and then
  // holds there under more pulses. Counts in between are read exactly.
  task automatic case_counter_saturation();
    logic [31:0] busy;
    logic [31:0] drops [8];
    logic [31:0] level;
    logic [31:0] late_base;
    logic [31:0] core5_ts;
    int dropped;
    power_up();
    watch_counters = 1'b1;
    watch_registers = 1'b1;
    now_ts = 32'h0100_0000;
    all_counters_expect(32'd0, "after power-up");
    release_all();

    // messages, retired events and busy cycles: activations held for about 1 us, then released
    deposit(C_MSG, TOP - 15);
    deposit(C_RETIRED, TOP - 15);
    deposit(C_BUSY, TOP - 400);
    for (int t = 1; t <= 5; t++)
      send(0, t, EV_ACTIVATE);
    wait_beats();
    #1000.0;
    release_all();
    counter_expect(C_MSG, TOP - 2);
    counter_expect(C_RETIRED, TOP - 10);
    reg_read(counter_address(C_BUSY), busy);
    expect_true($sformatf("BUSY_CYCLES 0x%08h counted and below the top", busy), busy > TOP - 400 + 100 && busy < TOP);
    for (int t = 6; t <= 20; t++)
      send(0, t, EV_ACTIVATE);
    wait_beats();
    #3000.0;
    release_all();
    counter_expect(C_MSG, TOP);
    counter_expect(C_RETIRED, TOP);
    counter_expect(C_BUSY, TOP);

    // format errors: reserved codes and a beat 0 with bit 15 set
    deposit(C_FORMAT, TOP - 15);
    for (int i = 0; i < 10; i++)
      send(1, 0, i == 0 ? 0 : 6 + i);
    wait_beats();
    #1000.0;
    counter_expect(C_FORMAT, TOP - 5);
    for (int i = 0; i < 10; i++) begin
      now_ts += 4;
      send_beat(2'b01, {17'h1, 3'd1, 4'(EV_ACTIVATE), 8'd0});
      send_beat(2'b10, now_ts);
    end
    wait_beats();
    #1000.0;
    counter_expect(C_FORMAT, TOP);

    // framing errors
    deposit(C_FRAMING, TOP - 15);
    repeat (10) begin
      send_beat(2'b11, 32'h0);
      send_beat(2'b00, 32'h0);
    end
    wait_beats();
    #1000.0;
    counter_expect(C_FRAMING, TOP - 5);
    repeat (10) begin
      send_beat(2'b11, 32'hFFFF_FFFF);
      send_beat(2'b00, 32'h0);
    end
    wait_beats();
    #1000.0;
    counter_expect(C_FRAMING, TOP);

    // sequence errors: starts of tasks with no activation
    deposit(C_SEQ, TOP - 15);
    for (int t = 30; t < 40; t++)
      send(1, t, EV_START);
    release_all();
    counter_expect(C_SEQ, TOP - 5);
    for (int t = 40; t < 50; t++)
      send(1, t, EV_START);
    release_all();
    counter_expect(C_SEQ, TOP);

    // overruns: every activation of task 90 after the pending one
    deposit(C_OVERRUNS, TOP - 15);
    repeat (12)
      send(2, 90, EV_ACTIVATE);
    release_all();
    counter_expect(C_OVERRUNS, TOP - 5);
    repeat (10)
      send(2, 90, EV_ACTIVATE);
    release_all();
    counter_expect(C_OVERRUNS, TOP);

    // violations: task 60 in monitor slot 0, each instance 40 ticks long against a response bound of one
    watch_task(0, 60);
    deposit(C_VIOLATIONS, TOP - 15);
    repeat (10) begin
      send(0, 60, EV_ACTIVATE);
      send(0, 60, EV_START);
      now_ts += 32;
      send(0, 60, EV_FINISH);
    end
    release_all();
    counter_expect(C_VIOLATIONS, TOP - 5);
    repeat (10) begin
      send(0, 60, EV_ACTIVATE);
      send(0, 60, EV_START);
      now_ts += 32;
      send(0, 60, EV_FINISH);
    end
    release_all();
    counter_expect(C_VIOLATIONS, TOP);

    // Late events: with a holdoff of 64 ticks an event of core 0 leaves past the silent core 5, whose
    // own events then arrive older than it.
    host_write(REG_HOLDOFF, 32'h0000_0040);
    core5_ts = now_ts;
    now_ts += 32'h100;
    late_base = now_ts;
    send(0, 120, EV_ACTIVATE);
    now_ts += 32'h200;
    for (int c = 0; c < 8; c++)
      if (c != 5)
        send_at(c, 0, EV_SYNC, now_ts);
    wait_beats();
    #2000.0;
    deposit(C_LATE, TOP - 15);
    for (int t = 0; t < 10; t++)
      send_at(5, 121 + t, EV_ACTIVATE, core5_ts + 1 + t);
    wait_beats();
    #2000.0;
    counter_expect(C_LATE, TOP - 5);
    for (int t = 10; t < 20; t++)
      send_at(5, 121 + t, EV_ACTIVATE, core5_ts + 1 + t);
    wait_beats();
    #2000.0;
    counter_expect(C_LATE, TOP);
    expect_true("the late events were older than the retired one", core5_ts + 20 < late_base);
    host_write(REG_HOLDOFF, 32'h0001_0000);
    release_all();

    // parity errors: bit 32 of queue 3 stuck at 0, and task numbers with bit 0 set
    expect_value("macro models in place", sram_fault::models, 14);
    sram_fault::place(queue3_macro, 32, 1'b0);
    deposit(C_PARITY, TOP - 15);
    for (int t = 0; t < 10; t++)
      send(3, 151 + 2 * t, EV_ACTIVATE);
    release_all();
    counter_expect(C_PARITY, TOP - 5);
    for (int t = 10; t < 20; t++)
      send(3, 151 + 2 * t, EV_ACTIVATE);
    release_all();
    counter_expect(C_PARITY, TOP);
    sram_fault::remove();

    // lost messages, two runs a round
    deposit(C_FIFO_LOST, TOP - 3);
    lose_messages();
    counter_expect(C_FIFO_LOST, TOP - 1);
    lose_messages();
    counter_expect(C_FIFO_LOST, TOP);
    lose_messages();
    counter_expect(C_FIFO_LOST, TOP);

    // drops: the merge stopped and 268 events for every core, 12 more than the queue and a head window
    // of 3 to 6, then 10 more each
    host_write(REG_CTRL, 32'h0000_0002);
    deposit(C_DROPS, TOP - 100);
    for (int c = 0; c < 8; c++)
      deposit(C_DROPS_CORE + c, TOP - 12);
    fill_queues(268);
    dropped = 0;
    for (int c = 0; c < 8; c++) begin
      reg_read(REG_QUEUE_LEVEL + 16'(4 * c), level);
      expect_value($sformatf("QUEUE_LEVEL%0d when full", c), level, 256);
      reg_read(counter_address(C_DROPS_CORE + c), drops[c]);
      expect_true($sformatf("DROPS_CORE%0d 0x%08h, 6 to 9 drops", c, drops[c]),
                  drops[c] >= TOP - 12 + 6 && drops[c] <= TOP - 12 + 9);
      dropped += int'(drops[c] - (TOP - 12));
    end
    counter_expect(C_DROPS, TOP - 100 + dropped);
    fill_queues(10);
    counter_expect(C_DROPS, TOP);
    for (int c = 0; c < 8; c++)
      counter_expect(C_DROPS_CORE + c, TOP);

    // every counter at the top and held there
    all_counters_expect(TOP, "at the end of the pulses");
    for (int i = 0; i < COUNTERS; i++)
      expect_true($sformatf("%s took a pulse at the top", counter_names[i]), counter_held[i] > 0);

    // every core reset clears them all, after which they count again
    core_reset();
    all_counters_expect(32'd0, "after a core reset");
    for (int i = 0; i < 3; i++)
      send(i, 0, EV_SYNC);
    send(1, 0, 9);
    wait_beats();
    #1000.0;
    counter_expect(C_MSG, 3);
    counter_expect(C_FORMAT, 1);

    deposit_all(TOP);
    run_mbist();
    all_counters_expect(32'd0, "after MBIST");

    deposit_all(TOP);
    power_up();
    all_counters_expect(32'd0, "after rst_n");

    $display("counter saturation: counter, pulses, pulses at the top");
    for (int i = 0; i < COUNTERS; i++)
      $display("counter %s %0d %0d", counter_names[i], counter_pulses[i], counter_held[i]);
    expect_value("cycles in which a counter left its load rule", counter_mismatches, 0);
  endtask

  // random writes, table commands and resets, each followed by a read of all six registers
  task automatic case_register_loads();
    int operations;
    operations = 120;
    void'($value$plusargs("operations=%d", operations));
    power_up();
    watch_counters = 1'b1;
    watch_registers = 1'b1;
    now_ts = 32'h0100_0000;
    registers_expect("after power-up");

    for (int n = 0; n < operations; n++) begin
      int choice;
      logic [15:0] address;
      logic [31:0] data;
      data = $urandom();
      address = 16'($urandom_range(0, 3));
      choice = $urandom_range(0, 99);
      if (choice < 10) begin
        host_write(REG_HOLDOFF | address, data);
      end else if (choice < 20) begin
        host_write(REG_QUIET_LIMIT | address, data);
      end else if (choice < 32) begin
        int keys [$];
        int pick;
        foreach (table_words[key])
          keys.push_back(key);
        pick = $urandom_range(0, 9);
        if (pick < 4 && keys.size() != 0)
          data = keys[$urandom_range(0, keys.size() - 1)];
        else if (pick < 8)
          data = {21'd0, 3'($urandom_range(0, 7)), 8'($urandom_range(0, 3))};
        host_write(REG_TABLE_ADDR | address, data);
      end else if (choice < 42) begin
        host_write(REG_TABLE_WDATA_LO | address, data);
      end else if (choice < 52) begin
        host_write(REG_TABLE_WDATA_HI | address, data);
      end else if (choice < 62) begin
        host_write(REG_TABLE_CMD | address, data | 32'h1);
      end else if (choice < 74) begin
        host_write(REG_TABLE_CMD | address, data & ~32'h1);
      end else if (choice < 86) begin
        logic [15:0] others [9];
        others = '{REG_ID, REG_STATUS, REG_MBIST_CTRL, REG_MSG_COUNT, REG_LOG_POINTER, REG_QUEUE_LEVEL,
                   REG_TABLE_RDATA_LO, REG_TABLE_RDATA_HI, 16'h0218};
        address = others[$urandom_range(0, 8)];
        host_write(address, address == REG_MBIST_CTRL ? data & ~32'h1 : data);
      end else if (choice < 92) begin
        host_write(REG_MONITOR + 16'(4 * $urandom_range(0, 63)), data);
      end else if (choice < 98) begin
        for (int c = 0; c < 8; c++)
          send(c, 0, EV_SYNC);
        wait_beats();
        #500.0;
      end else begin
        core_reset();
      end
      registers_expect($sformatf("after operation %0d", n));
    end

    $display("register loads: %0d operations, %0d table writes, TABLE_RDATA loaded %0d times, cleared %0d times and kept through %0d writes with table 6 or 7 selected",
             operations, table_writes, rdata_loads, rdata_clears, rdata_kept);
    $display("register loads: register, values taken");
    for (int r = 0; r < REGISTERS; r++) begin
      $display("register %s %0d", register_names[r], register_changes[r]);
      expect_true($sformatf("%s took a new value", register_names[r]), register_changes[r] > 0);
    end
    expect_value("cycles in which a register left its written value", register_mismatches, 0);
  endtask

  // TABLE_RDATA keeps the last word read through writes of every other register with bit 0 clear while
  // table 6 or 7 is selected, and only a read of table 6 or 7 clears it
  task automatic case_table_rdata();
    logic [63:0] word;
    power_up();
    watch_counters = 1'b1;
    watch_registers = 1'b1;
    now_ts = 32'h0100_0000;
    word = 64'h2468_ACE0_1357_9BDE;

    for (int id = 6; id < 8; id++) begin
      table_write(TBL_BOUNDS, 3, word);
      table_read(TBL_BOUNDS, 3);
      registers_expect($sformatf("after the read of bounds word 3 (table %0d next)", id));
      host_write(REG_TABLE_ADDR, {21'd0, 3'(id), 8'd2});
      registers_expect($sformatf("with table %0d selected", id));
      host_write(REG_TABLE_ADDR, {21'd0, 3'(id), 8'd4});
      host_write(REG_HOLDOFF, 32'h0002_0000);
      host_write(REG_QUIET_LIMIT, 32'h0002_0000);
      host_write(REG_TABLE_WDATA_LO, 32'h0000_0000);
      host_write(REG_TABLE_WDATA_HI, 32'hFFFF_FFFE);
      host_write(REG_CTRL, 32'h0000_0002);
      host_write(REG_CTRL, 32'h0000_0003);
      host_write(REG_MONITOR + 16'h4, 32'h0000_0000);
      host_write(REG_MBIST_CTRL, 32'h0);
      host_write(REG_TABLE_RDATA_LO, 32'h0);
      host_write(16'h0218, 32'h0);
      registers_expect($sformatf("after even writes with table %0d selected", id));
      host_write(REG_TABLE_CMD, 32'h1);
      registers_expect($sformatf("after a write to table %0d", id));
      host_write(REG_TABLE_CMD, 32'h0);
      registers_expect($sformatf("after a read of table %0d", id));
      expect_value($sformatf("TABLE_RDATA after a read of table %0d", id), register_model[R_RDATA], 64'd0);
      host_write(REG_HOLDOFF, 32'h0001_0000);
      host_write(REG_QUIET_LIMIT, 32'h0001_0000);
      word = ~word & 64'h3FFF_FFFF_FFFF_FFFE;
    end
    $display("table rdata: a bounds word kept through %0d writes with bit 0 clear and table 6 or 7 selected, and cleared by %0d reads of those tables",
             rdata_kept, rdata_clears);
    expect_value("cycles in which a register left its written value", register_mismatches, 0);
  endtask

  initial begin
    int seed;
    errors = 0;
    checks = 0;
    watch_counters = 1'b0;
    watch_registers = 1'b0;
    deposit_request = '0;
    counter_mismatches = 0;
    register_mismatches = 0;
    register_moving = '0;
    register_wrong = '0;
    table_writes = 0;
    rdata_loads = 0;
    rdata_clears = 0;
    rdata_kept = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      counter_model[i] = 32'd0;
      counter_pulses[i] = 0;
      counter_held[i] = 0;
    end
    for (int r = 0; r < REGISTERS; r++) begin
      register_model[r] = 64'd0;
      register_changes[r] = 0;
    end
    now_ts = 32'h0100_0000;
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
      "counter_saturation": case_counter_saturation();
      "register_loads": case_register_loads();
      "table_rdata": case_table_rdata();
      default: fail($sformatf("unknown case %s", name));
    endcase
    finish_run();
  end

endmodule
