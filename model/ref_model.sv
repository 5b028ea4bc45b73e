`timescale 1ns / 1ps

class ref_model;

  localparam int CORES = 8;
  localparam int TASKS = 256;
  localparam int SLOTS = 64;
  localparam int QUEUE_WORDS = 256;
  localparam logic [31:0] OFFSET_MAX = 32'h00FF_FFFF;

  localparam logic [3:0] EV_ACTIVATE = 4'd1;
  localparam logic [3:0] EV_START = 4'd2;
  localparam logic [3:0] EV_PREEMPT = 4'd3;
  localparam logic [3:0] EV_RESUME = 4'd4;
  localparam logic [3:0] EV_FINISH = 4'd5;
  localparam logic [3:0] EV_SYNC = 4'd6;

  localparam int TBL_TRACKER_A = 0;
  localparam int TBL_TRACKER_B = 1;
  localparam int TBL_RESPONSE = 2;
  localparam int TBL_JITTER = 3;
  localparam int TBL_LOG = 4;
  localparam int TBL_BOUNDS = 5;

  // counter registers, by word address
  localparam int CNT_MSG = 8;
  localparam int CNT_FORMAT = 9;
  localparam int CNT_FRAMING = 10;
  localparam int CNT_DROPS = 12;
  localparam int CNT_LATE = 13;
  localparam int CNT_RETIRED = 14;
  localparam int CNT_VIOLATIONS = 16;
  localparam int CNT_SEQ = 17;
  localparam int CNT_ACT_OVERRUN = 18;
  localparam int CNT_PARITY = 19;

  typedef struct packed {
    logic [2:0] core;
    logic drop_before;
    logic [3:0] event_code;
    logic [7:0] task_id;
    logic [31:0] ts;
  } entry_t;

  // configuration part
  logic [31:0] ctrl;
  logic [31:0] holdoff;
  logic [31:0] quiet_limit;
  logic [8:0] monitor [SLOTS];
  logic [63:0] bounds [SLOTS];

  // core part registers
  logic [31:0] counter [CNT_MSG:CNT_PARITY];
  logic [31:0] drops_core [CORES];
  logic [31:0] table_addr;
  logic [31:0] table_wdata_lo;
  logic [31:0] table_wdata_hi;
  logic [63:0] table_rdata;
  logic [7:0] log_index;
  logic log_wrapped;

  // trace receiver
  logic beat0_waiting;
  logic [31:0] beat0_data;

  // demux and queues
  int capacity;
  logic seen [CORES];
  logic [31:0] last_seen [CORES];
  logic [31:0] newest;
  logic newest_valid;
  logic drop_pending [CORES];
  entry_t queue [CORES][$];

  // a core a quarter range behind stays unseen until it speaks, and an old last retired is dropped
  function void age_out();
    for (int c = 0; c < CORES; c++)
      if (newest - last_seen[c] > 32'h4000_0000)
        seen[c] = 0;
    if (newest - last_retired > 32'h4000_0000)
      last_retired_valid = 0;
  endfunction

  // merge
  logic [31:0] last_retired;
  logic last_retired_valid;
  logic quiet_active;

  // tables
  logic [63:0] tracker_a [TASKS];
  logic [63:0] tracker_b [TASKS];
  logic [63:0] response_hist [256];
  logic [63:0] jitter_hist [256];
  logic [63:0] violation_log [256];

  // trigger expectations
  int trigger_count [8];
  logic [7:0] trigger_sequence [$];

  // states of one watched task
  int watch_task;
  logic [127:0] watch_history [$];

  function new();
    capacity = QUEUE_WORDS + 4;
    watch_task = -1;
    reset_chip();
  endfunction

  function logic older(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  function logic [31:0] offset(logic [31:0] t, logic [31:0] base);
    logic [31:0] difference;
    difference = t - base;
    return (difference > OFFSET_MAX) ? OFFSET_MAX : difference;
  endfunction

  function void bump(int index);
    if (counter[index] != 32'hFFFF_FFFF)
      counter[index] = counter[index] + 1;
  endfunction

  function void set_counter(logic [15:0] address, logic [31:0] value);
    counter[address[7:2]] = value;
  endfunction

  function void set_window(int depth);
    capacity = QUEUE_WORDS + depth;
  endfunction

  // resets

  function void reset_core();
    for (int i = CNT_MSG; i <= CNT_PARITY; i++)
      counter[i] = 0;
    for (int c = 0; c < CORES; c++) begin
      drops_core[c] = 0;
      seen[c] = 0;
      last_seen[c] = 0;
      drop_pending[c] = 0;
      queue[c].delete();
    end
    table_addr = 0;
    table_wdata_lo = 0;
    table_wdata_hi = 0;
    table_rdata = 0;
    log_index = 0;
    log_wrapped = 0;
    newest = 0;
    newest_valid = 0;
    last_retired = 0;
    last_retired_valid = 0;
    quiet_active = 0;
    beat0_waiting = 0;
    beat0_data = 0;
    for (int i = 0; i < 256; i++) begin
      tracker_a[i] = 0;
      tracker_b[i] = 0;
      response_hist[i] = 0;
      jitter_hist[i] = 0;
      violation_log[i] = 0;
    end
  endfunction

  function void reset_configuration();
    ctrl = 32'h0000_0003;
    holdoff = 32'h0001_0000;
    quiet_limit = 32'h0001_0000;
    for (int s = 0; s < SLOTS; s++) begin
      monitor[s] = 0;
      bounds[s] = 0;
    end
  endfunction

  function void reset_chip();
    reset_configuration();
    reset_core();
    clear_triggers();
  endfunction

  // mbist clears the core and the configuration tables, not the registers
  function void after_mbist();
    reset_core();
    for (int s = 0; s < SLOTS; s++) begin
      monitor[s] = 0;
      bounds[s] = 0;
    end
  endfunction

  function void reset_trace();
    beat0_waiting = 0;
  endfunction

  function void clear_triggers();
    for (int p = 0; p < 8; p++)
      trigger_count[p] = 0;
    trigger_sequence.delete();
  endfunction

  // trace receiver

  function void beat(logic [1:0] ctl, logic [31:0] data);
    case (ctl)
      2'b01: begin
        if (beat0_waiting)
          bump(CNT_FRAMING);
        beat0_waiting = 1;
        beat0_data = data;
      end
      2'b10: begin
        if (!beat0_waiting) begin
          bump(CNT_FRAMING);
        end else begin
          beat0_waiting = 0;
          message(beat0_data, data);
        end
      end
      2'b11: begin
        bump(CNT_FRAMING);
        beat0_waiting = 0;
      end
      default: ;
    endcase
  endfunction

  function void message(logic [31:0] head, logic [31:0] ts);
    logic [2:0] core;
    logic [3:0] code;
    entry_t entry;
    core = head[14:12];
    code = head[11:8];
    if (head[31:15] != 0 || code == 0 || code > EV_SYNC) begin
      bump(CNT_FORMAT);
      return;
    end

    bump(CNT_MSG);
    quiet_active = 0;
    last_seen[core] = ts;
    seen[core] = 1;
    if (!newest_valid || older(newest, ts))
      newest = ts;
    newest_valid = 1;
    age_out();
    if (code == EV_SYNC)
      return;

    if (queue[core].size() >= capacity) begin
      bump(CNT_DROPS);
      if (drops_core[core] != 32'hFFFF_FFFF)
        drops_core[core] = drops_core[core] + 1;
      drop_pending[core] = 1;
      return;
    end
    entry.core = core;
    entry.drop_before = drop_pending[core];
    entry.event_code = code;
    entry.task_id = head[7:0];
    entry.ts = ts;
    queue[core].push_back(entry);
    drop_pending[core] = 0;
  endfunction

  // merge

  function logic min_rule(logic [31:0] ts);
    logic [31:0] lag;
    for (int c = 0; c < CORES; c++) begin
      lag = newest - last_seen[c];
      if (!seen[c] || lag > 32'h4000_0000 || older(last_seen[c], ts))
        return 0;
    end
    return 1;
  endfunction

  function logic holdoff_rule(logic [31:0] ts);
    logic [31:0] age;
    age = newest - ts;
    return newest_valid && age > holdoff && age < 32'h8000_0000;
  endfunction

  function int oldest_core();
    int best;
    best = -1;
    for (int c = 0; c < CORES; c++) begin
      if (queue[c].size() != 0) begin
        if (best < 0 || older(queue[c][0].ts, queue[best][0].ts))
          best = c;
      end
    end
    return best;
  endfunction

  function void settle();
    int core;
    entry_t entry;
    if (!ctrl[0])
      return;
    forever begin
      core = oldest_core();
      if (core < 0)
        break;
      entry = queue[core][0];
      if (!(quiet_active || min_rule(entry.ts) || holdoff_rule(entry.ts)))
        break;
      void'(queue[core].pop_front());
      retire(entry);
    end
    if (quiet_active && stored() == 0) begin
      for (int c = 0; c < CORES; c++)
        seen[c] = 0;
      newest_valid = 0;
      last_retired_valid = 0;
      quiet_active = 0;
    end
  endfunction

  function void quiet_flush();
    if (quiet_limit[23:0] == 0)
      return;
    quiet_active = 1;
    settle();
  endfunction

  function int stored();
    int total;
    total = 0;
    for (int c = 0; c < CORES; c++)
      total += queue[c].size();
    return total;
  endfunction

  function void retire(entry_t entry);
    logic late;
    bump(CNT_RETIRED);
    late = last_retired_valid && older(entry.ts, last_retired);
    if (late) begin
      bump(CNT_LATE);
    end else begin
      last_retired = entry.ts;
      last_retired_valid = 1;
    end
    track(entry);
  endfunction

  // tracker, histograms, bounds, log and triggers

  function int monitor_slot(logic [7:0] task_id);
    for (int s = 0; s < SLOTS; s++) begin
      if (monitor[s][8] && monitor[s][7:0] == task_id)
        return s;
    end
    return -1;
  endfunction

  function void clear_instance(int task_id);
    logic [31:0] act_time;
    logic [23:0] pend_off;
    act_time = tracker_a[task_id][31:0];
    pend_off = tracker_b[task_id][48:25];
    if (tracker_a[task_id][59]) begin
      tracker_a[task_id] = 0;
      tracker_a[task_id][31:0] = act_time + {8'h00, pend_off};
      tracker_a[task_id][56] = 1;
      tracker_b[task_id] = 0;
    end else begin
      tracker_a[task_id] = 0;
      tracker_b[task_id] = 0;
    end
  endfunction

  function void track(entry_t entry);
    int task_id;
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic [31:0] off;
    logic [24:0] acc;
    logic [25:0] sum;
    logic act_valid;
    logic start_valid;
    logic running;
    logic pend_valid;
    task_id = entry.task_id;
    word_a = tracker_a[task_id];
    word_b = tracker_b[task_id];
    act_valid = word_a[56];
    start_valid = word_a[57];
    running = word_a[58];
    pend_valid = word_a[59];
    off = offset(entry.ts, word_a[31:0]);
    acc = word_b[24:0];

    case (entry.event_code)
      EV_ACTIVATE: begin
        if (!act_valid) begin
          tracker_a[task_id] = 0;
          tracker_a[task_id][31:0] = entry.ts;
          tracker_a[task_id][56] = 1;
          tracker_b[task_id] = 0;
        end else if (!pend_valid) begin
          tracker_a[task_id][59] = 1;
          tracker_b[task_id][48:25] = off[23:0];
        end else begin
          bump(CNT_ACT_OVERRUN);
        end
      end
      EV_START: begin
        if (act_valid && !start_valid) begin
          tracker_a[task_id][57] = 1;
          tracker_a[task_id][55:32] = off[23:0];
          tracker_a[task_id][58] = 1;
          tracker_b[task_id][24:0] = -{1'b0, off[23:0]};
        end else begin
          bump(CNT_SEQ);
        end
      end
      EV_PREEMPT: begin
        if (act_valid && running) begin
          sum = {acc[24], acc} + {2'b00, off[23:0]};
          if (!sum[25] && sum[24:0] > {1'b0, OFFSET_MAX[23:0]})
            sum = {2'b00, OFFSET_MAX[23:0]};
          tracker_b[task_id][24:0] = sum[24:0];
          tracker_a[task_id][58] = 0;
        end else begin
          bump(CNT_SEQ);
        end
      end
      EV_RESUME: begin
        if (act_valid && start_valid && !running) begin
          tracker_b[task_id][24:0] = acc - {1'b0, off[23:0]};
          tracker_a[task_id][58] = 1;
        end else begin
          bump(CNT_SEQ);
        end
      end
      EV_FINISH: begin
        if (act_valid && start_valid) begin
          result(entry, off[23:0], word_a[55:32]);
          clear_instance(task_id);
        end else if (act_valid) begin
          bump(CNT_SEQ);
          clear_instance(task_id);
        end else begin
          bump(CNT_SEQ);
        end
      end
      default: ;
    endcase
    if (task_id == watch_task)
      watch_history.push_back({tracker_b[task_id], tracker_a[task_id]});
  endfunction

  function void watch(int task_id);
    watch_task = task_id;
    watch_history.delete();
    if (task_id >= 0)
      watch_history.push_back({tracker_b[task_id], tracker_a[task_id]});
  endfunction

  function logic [3:0] bin(logic [23:0] value, logic [4:0] shift);
    logic [23:0] scaled;
    scaled = value >> shift;
    return (scaled > 15) ? 4'd15 : scaled[3:0];
  endfunction

  function void increment(int id, int slot, logic [3:0] bin_index);
    logic [7:0] index;
    logic [63:0] word;
    logic [15:0] count;
    index = {slot[5:0], bin_index[3:2]};
    word = table_word(id, index);
    count = word[16 * bin_index[1:0] +: 16];
    if (count != 16'hFFFF)
      word[16 * bin_index[1:0] +: 16] = count + 1;
    table_poke(id, index, word);
  endfunction

  function void result(entry_t entry, logic [23:0] response, logic [23:0] jitter);
    int slot;
    logic [63:0] limits;
    logic response_broken;
    logic jitter_broken;
    logic [63:0] word;
    slot = monitor_slot(entry.task_id);
    if (slot < 0)
      return;
    limits = bounds[slot];
    increment(TBL_RESPONSE, slot, bin(response, limits[52:48]));
    increment(TBL_JITTER, slot, bin(jitter, limits[57:53]));
    response_broken = limits[23:0] != 0 && response > limits[23:0];
    jitter_broken = limits[47:24] != 0 && jitter > limits[47:24];
    if (!(response_broken || jitter_broken))
      return;

    bump(CNT_VIOLATIONS);
    word = 0;
    word[63:32] = entry.ts;
    word[31:24] = entry.task_id;
    word[23] = jitter_broken;
    word[22] = response_broken;
    word[21:0] = (response > 24'h3F_FFFF) ? 22'h3F_FFFF : response[21:0];
    violation_log[log_index] = word;
    if (log_index == 8'hFF)
      log_wrapped = 1;
    log_index = log_index + 1;
    if (limits[61] && ctrl[1]) begin
      trigger_count[limits[60:58]]++;
      trigger_sequence.push_back(8'h01 << limits[60:58]);
    end
  endfunction

  // tables

  function logic [63:0] table_word(int id, int index);
    case (id)
      TBL_TRACKER_A: return tracker_a[index[7:0]];
      TBL_TRACKER_B: return tracker_b[index[7:0]];
      TBL_RESPONSE: return response_hist[index[7:0]];
      TBL_JITTER: return jitter_hist[index[7:0]];
      TBL_LOG: return violation_log[index[7:0]];
      TBL_BOUNDS: return bounds[index[5:0]];
      default: return 0;
    endcase
  endfunction

  function void table_poke(int id, int index, logic [63:0] word);
    case (id)
      TBL_TRACKER_A: tracker_a[index[7:0]] = word;
      TBL_TRACKER_B: tracker_b[index[7:0]] = word;
      TBL_RESPONSE: response_hist[index[7:0]] = word;
      TBL_JITTER: jitter_hist[index[7:0]] = word;
      TBL_LOG: violation_log[index[7:0]] = word;
      TBL_BOUNDS: bounds[index[5:0]] = word;
      default: ;
    endcase
  endfunction

  // tracker words hold free fields while no instance is open
  function logic [63:0] tracker_mask(int id, int task_id);
    return state_mask(id, tracker_a[task_id[7:0]]);
  endfunction

  // an open instance leaves start_off and pend_off free until they are set, a closed entry is all zero
  function logic [63:0] state_mask(int id, logic [63:0] word_a);
    logic [63:0] mask;
    mask = 64'hFFFF_FFFF_FFFF_FFFF;
    if (!word_a[56])
      return mask;
    if (id == TBL_TRACKER_A && !word_a[57])
      mask[55:32] = 24'h0;
    if (id == TBL_TRACKER_B && !word_a[59])
      mask[48:25] = 24'h0;
    return mask;
  endfunction

  // a tracker word read while the watched task runs must match one of its states
  function logic watch_match(int id, logic [63:0] word);
    logic [63:0] state;
    logic [63:0] mask;
    foreach (watch_history[i]) begin
      state = (id == TBL_TRACKER_A) ? watch_history[i][63:0] : watch_history[i][127:64];
      mask = state_mask(id, watch_history[i][63:0]);
      if ((word & mask) == (state & mask))
        return 1;
    end
    return 0;
  endfunction

  // registers

  function logic core_register(logic [15:0] address);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    return (word >= 16'h020 && word <= 16'h09C) || (word >= 16'h200 && word <= 16'h214);
  endfunction

  function void register_write(logic [15:0] address, logic [31:0] data);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    case (word)
      16'h004: begin
        ctrl = data & 32'h0000_0303;
        settle();
      end
      16'h00C: begin
        holdoff = data;
        settle();
      end
      16'h010: quiet_limit = {8'h00, data[23:0]};
      16'h200: table_addr = data & 32'h0000_07FF;
      16'h204: table_wdata_lo = data;
      16'h208: table_wdata_hi = data;
      16'h20C: begin
        if (data[0])
          table_poke(table_addr[10:8], table_addr[7:0], {table_wdata_hi, table_wdata_lo});
        else
          table_rdata = table_word(table_addr[10:8], table_addr[7:0]);
      end
      default: begin
        if (word >= 16'h100 && word <= 16'h1FC)
          monitor[word[7:2]] = data[8:0];
      end
    endcase
  endfunction

  function logic [31:0] register_read(logic [15:0] address);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    case (word)
      16'h000: return 32'h4852_4131;
      16'h004: return ctrl;
      16'h008: return {28'h0, quiet_active, 3'b000};
      16'h00C: return holdoff;
      16'h010: return quiet_limit;
      16'h050: return {23'h0, log_wrapped, log_index};
      16'h200: return table_addr;
      16'h204: return table_wdata_lo;
      16'h208: return table_wdata_hi;
      16'h210: return table_rdata[31:0];
      16'h214: return table_rdata[63:32];
      default: begin
        if (word >= 16'h020 && word <= 16'h04C)
          return counter[word[7:2]];
        if (word >= 16'h060 && word <= 16'h07C)
          return drops_core[word[4:2]];
        if (word >= 16'h080 && word <= 16'h09C)
          return queue_level(word[4:2]);
        if (word >= 16'h100 && word <= 16'h1FC)
          return {23'h0, monitor[word[7:2]]};
        return 0;
      end
    endcase
  endfunction

  // the head window holds up to capacity - 256 events outside the queue memory
  function logic [31:0] queue_level(int core);
    int window;
    window = capacity - QUEUE_WORDS;
    return (queue[core].size() > window) ? queue[core].size() - window : 0;
  endfunction

endclass
