module task_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear_write,
  input  logic [7:0]   clear_index,
  input  logic         ev_valid,
  input  logic         ev_pseudo,
  input  logic [31:0]  ev_ts,
  input  logic [7:0]   ev_task,
  input  logic [3:0]   ev_event,
  input  logic [2:0]   ev_tbl_id,
  input  logic [7:0]   ev_tbl_index,
  input  logic         ev_tbl_write,
  input  logic [63:0]  ev_tbl_wdata,
  input  logic [575:0] monitor,
  output logic         slot_valid_s2,
  output logic [5:0]   slot_s2,
  output logic         pseudo_valid_s2,
  output logic [2:0]   pseudo_id,
  output logic [7:0]   pseudo_index,
  output logic         pseudo_write,
  output logic [63:0]  pseudo_wdata,
  output logic         res_valid,
  output logic         res_monitored,
  output logic [5:0]   res_slot,
  output logic [7:0]   res_task,
  output logic [31:0]  res_ts,
  output logic [23:0]  res_response,
  output logic [23:0]  res_jitter,
  output logic [23:0]  res_exec,
  output logic         seq_error_pulse,
  output logic         act_overrun_pulse,
  output logic         tbl_done,
  output logic [63:0]  tbl_rdata,
  input  logic         bist_en,
  input  logic         bist_req,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_pattern,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  localparam logic [3:0] EVENT_ACTIVATE = 4'd1;
  localparam logic [3:0] EVENT_START    = 4'd2;
  localparam logic [3:0] EVENT_PREEMPT  = 4'd3;
  localparam logic [3:0] EVENT_RESUME   = 4'd4;
  localparam logic [3:0] EVENT_FINISH   = 4'd5;

  localparam logic [2:0] TABLE_A = 3'd0;
  localparam logic [2:0] TABLE_B = 3'd1;

  localparam logic [23:0] OFFSET_MAX = 24'hFF_FFFF;

  // lowest matching monitor slot, as a tree of pairwise picks
  logic [63:0]      lookup_match;
  logic             lookup_hit;
  logic [5:0]       lookup_slot;

  always_comb begin
    logic [63:0]      any;
    logic [63:0][5:0] index;

    for (int slot = 0; slot < 64; slot++) begin
      lookup_match[slot] = monitor[9 * slot + 8] && monitor[9 * slot +: 8] == ev_task;
      index[slot] = '0;
    end
    any = lookup_match;
    for (int level = 0; level < 6; level++)
      for (int pair = 0; pair < (32 >> level); pair++) begin
        index[pair] = any[2 * pair] ? index[2 * pair] : index[2 * pair + 1] | 6'(1 << level);
        any[pair] = any[2 * pair] | any[2 * pair + 1];
      end
    lookup_hit = any[0];
    lookup_slot = index[0];
  end

  // table access issued at edge 1
  logic [7:0] read_index;
  logic       read_a;
  logic       read_b;

  assign read_index = ev_pseudo ? ev_tbl_index : ev_task;
  assign read_a = ev_valid && (!ev_pseudo || ev_tbl_id == TABLE_A);
  assign read_b = ev_valid && (!ev_pseudo || ev_tbl_id == TABLE_B);

  // stage 2
  logic        s2_event_valid;
  logic [7:0]  s2_index;
  logic [3:0]  s2_event;
  logic [31:0] s2_ts;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      s2_event_valid <= 1'b0;
      pseudo_valid_s2 <= 1'b0;
      slot_valid_s2 <= 1'b0;
    end else begin
      s2_event_valid <= ev_valid && !ev_pseudo;
      pseudo_valid_s2 <= ev_valid && ev_pseudo;
      slot_valid_s2 <= ev_valid && !ev_pseudo && lookup_hit && ev_event == EVENT_FINISH;
    end

  always_ff @(posedge clk)
    if (ev_valid) begin
      s2_index <= read_index;
      s2_event <= ev_event;
      s2_ts <= ev_ts;
      slot_s2 <= lookup_slot;
    end

  // one table access is in flight at a time, as the register side waits for it to finish,
  // so its fields are held here for all later stages instead of being piped
  logic pseudo_load;
  logic pseudo_clk;
  logic pseudo_data_clk;

  assign pseudo_load = ev_valid && ev_pseudo;

  clock_gate u_pseudo_clock_gate (
    .clk          (clk),
    .enable       (pseudo_load),
    .test_enable  (scan_en),
    .gclk         (pseudo_clk)
  );

  clock_gate u_pseudo_data_clock_gate (
    .clk          (clk),
    .enable       (pseudo_load),
    .test_enable  (scan_en),
    .gclk         (pseudo_data_clk)
  );

  always_ff @(posedge pseudo_clk) begin
    pseudo_id <= ev_tbl_id;
    pseudo_index <= ev_tbl_index;
    pseudo_write <= ev_tbl_write;
  end

  always_ff @(posedge pseudo_data_clk)
    pseudo_wdata <= ev_tbl_wdata;

  // stage 3
  logic        s3_event_valid;
  logic        s3_pseudo_valid;
  logic        s3_monitored;
  logic [5:0]  s3_slot;
  logic [7:0]  s3_index;
  logic [3:0]  s3_event;
  logic [31:0] s3_ts;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      s3_event_valid <= 1'b0;
      s3_pseudo_valid <= 1'b0;
    end else begin
      s3_event_valid <= s2_event_valid;
      s3_pseudo_valid <= pseudo_valid_s2;
    end

  always_ff @(posedge clk) begin
    s3_monitored <= slot_valid_s2;
    s3_slot <= slot_s2;
    s3_index <= s2_index;
    s3_event <= s2_event;
    s3_ts <= s2_ts;
  end

  // tables
  logic        write_a_strobe;
  logic        write_b_strobe;
  logic [7:0]  write_index;
  logic [63:0] write_a_data;
  logic [63:0] write_b_word;
  logic [63:0] table_a_rdata;
  logic [63:0] table_b_rdata;

  sram_256x64 u_table_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          (clear_write || write_a_strobe || read_a),
    .write        (clear_write || write_a_strobe),
    .addr         (clear_write ? clear_index : write_a_strobe ? write_index : read_index),
    .wdata        (clear_write ? 64'd0 : write_a_data),
    .rdata        (table_a_rdata),
    .bist_en      (bist_en),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  sram_256x64 u_table_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          (clear_write || write_b_strobe || read_b),
    .write        (clear_write || write_b_strobe),
    .addr         (clear_write ? clear_index : write_b_strobe ? write_index : read_index),
    .wdata        (clear_write ? 64'd0 : write_b_word),
    .rdata        (table_b_rdata),
    .bist_en      (bist_en),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // tables are read at edge 1 and written at edge 4. with events two cycles apart only the
  // previous event writes after this read, because the one before it wrote at edge 0 of this
  // event, so a one-deep bypass of the last write is enough. the match is registered at
  // edge 2, when the previous write is already known.
  logic        bypass_a_valid;
  logic        bypass_b_valid;
  logic        bypass_a_hit;
  logic        bypass_b_hit;
  logic [63:0] bypass_b_data;
  logic [63:0] entry_a;
  logic [63:0] entry_b;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bypass_a_hit <= 1'b0;
      bypass_b_hit <= 1'b0;
    end else begin
      bypass_a_hit <= bypass_a_valid && write_index == s2_index;
      bypass_b_hit <= bypass_b_valid && write_index == s2_index;
    end

  assign entry_a = bypass_a_hit ? write_a_data : table_a_rdata;
  assign entry_b = bypass_b_hit ? bypass_b_data : table_b_rdata;

  // entry fields
  logic [31:0] act_time;
  logic [23:0] start_off;
  logic        act_valid;
  logic        start_valid;
  logic        running;
  logic        pend_valid;
  logic [24:0] exec_acc;
  logic [23:0] pend_off;

  assign act_time = entry_a[31:0];
  assign start_off = entry_a[55:32];
  assign act_valid = entry_a[56];
  assign start_valid = entry_a[57];
  assign running = entry_a[58];
  assign pend_valid = entry_a[59];
  assign exec_acc = entry_b[24:0];
  assign pend_off = entry_b[48:25];

  // offsets
  logic [31:0] elapsed;
  logic [23:0] offset;
  logic [31:0] promoted_time;

  assign elapsed = s3_ts - act_time;
  assign offset = elapsed[31:24] != 8'd0 ? OFFSET_MAX : elapsed[23:0];
  assign promoted_time = act_time + {8'd0, pend_off};

  // event rules
  typedef enum logic [2:0] {
    EXEC_HOLD,
    EXEC_CLEAR,
    EXEC_START,
    EXEC_STOP,
    EXEC_RESUME
  } exec_step_t;

  logic [63:0]  next_a;
  logic [38:0]  next_b_upper;
  exec_step_t   exec_step;
  logic [24:0]  exec_operand;
  logic         update_a;
  logic         update_b;
  logic         result;
  logic         seq_error;
  logic         act_overrun;

  always_comb begin
    next_a = entry_a;
    next_b_upper = entry_b[63:25];
    exec_step = EXEC_HOLD;
    exec_operand = exec_acc;
    update_a = 1'b0;
    update_b = 1'b0;
    result = 1'b0;
    seq_error = 1'b0;
    act_overrun = 1'b0;

    if (s3_event_valid) begin
      case (s3_event)
        EVENT_ACTIVATE:
          if (!act_valid) begin
            next_a = {4'd0, 4'b0001, 24'd0, s3_ts};
            next_b_upper = 39'd0;
            exec_step = EXEC_CLEAR;
            update_a = 1'b1;
            update_b = 1'b1;
          end else if (!pend_valid) begin
            next_a[59] = 1'b1;
            next_b_upper[23:0] = offset;
            update_a = 1'b1;
            update_b = 1'b1;
          end else
            act_overrun = 1'b1;

        EVENT_START:
          if (act_valid && !start_valid) begin
            next_a[55:32] = offset;
            next_a[57] = 1'b1;
            next_a[58] = 1'b1;
            exec_step = EXEC_START;
            update_a = 1'b1;
            update_b = 1'b1;
          end else
            seq_error = 1'b1;

        EVENT_PREEMPT:
          if (act_valid && running) begin
            next_a[58] = 1'b0;
            exec_step = EXEC_STOP;
            update_a = 1'b1;
            update_b = 1'b1;
          end else
            seq_error = 1'b1;

        EVENT_RESUME:
          if (act_valid && start_valid && !running) begin
            next_a[58] = 1'b1;
            exec_step = EXEC_RESUME;
            update_a = 1'b1;
            update_b = 1'b1;
          end else
            seq_error = 1'b1;

        EVENT_FINISH:
          if (act_valid) begin
            result = start_valid;
            seq_error = !start_valid;
            // a pending activation becomes the current instance
            next_a = pend_valid ? {4'd0, 4'b0001, 24'd0, promoted_time} : 64'd0;
            next_b_upper = 39'd0;
            exec_step = EXEC_CLEAR;
            update_a = 1'b1;
            update_b = 1'b1;
          end else
            seq_error = 1'b1;

        default: ;
      endcase
    end

    if (s3_pseudo_valid && pseudo_write && pseudo_id == TABLE_A) begin
      next_a = pseudo_wdata;
      update_a = 1'b1;
    end
    if (s3_pseudo_valid && pseudo_write && pseudo_id == TABLE_B) begin
      next_b_upper = pseudo_wdata[63:25];
      exec_step = EXEC_HOLD;
      exec_operand = pseudo_wdata[24:0];
      update_b = 1'b1;
    end
  end

  // stage 4: results, table write and bypass
  logic [38:0] write_b_upper;
  exec_step_t  exec_step_s4;
  logic [24:0] exec_operand_s4;
  logic [23:0] offset_s4;
  logic        result_running;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_a_strobe <= 1'b0;
      write_b_strobe <= 1'b0;
      bypass_a_valid <= 1'b0;
      bypass_b_valid <= 1'b0;
      res_valid <= 1'b0;
      seq_error_pulse <= 1'b0;
      act_overrun_pulse <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      write_a_strobe <= update_a;
      write_b_strobe <= update_b;
      if (clear_write) begin
        bypass_a_valid <= 1'b0;
        bypass_b_valid <= 1'b0;
      end else if (update_a || update_b) begin
        bypass_a_valid <= update_a;
        bypass_b_valid <= update_b;
      end
      res_valid <= result;
      seq_error_pulse <= seq_error;
      act_overrun_pulse <= act_overrun;
      tbl_done <= s3_pseudo_valid && (pseudo_id == TABLE_A || pseudo_id == TABLE_B);
    end

  always_ff @(posedge clk) begin
    if (update_a || update_b)
      write_index <= s3_index;
    if (update_a)
      write_a_data <= next_a;
    if (update_b) begin
      write_b_upper <= next_b_upper;
      exec_step_s4 <= exec_step;
      exec_operand_s4 <= exec_operand;
      offset_s4 <= offset;
    end
  end

  // results and table answer
  logic answer;
  logic result_clk;
  logic result_time_clk;
  logic answer_clk;

  assign answer = s3_pseudo_valid && (pseudo_id == TABLE_A || pseudo_id == TABLE_B);

  clock_gate u_result_clock_gate (
    .clk          (clk),
    .enable       (result),
    .test_enable  (scan_en),
    .gclk         (result_clk)
  );

  clock_gate u_result_time_clock_gate (
    .clk          (clk),
    .enable       (result),
    .test_enable  (scan_en),
    .gclk         (result_time_clk)
  );

  clock_gate u_answer_clock_gate (
    .clk          (clk),
    .enable       (answer),
    .test_enable  (scan_en),
    .gclk         (answer_clk)
  );

  always_ff @(posedge result_clk) begin
    result_running <= running;
    res_monitored <= s3_monitored;
    res_slot <= s3_slot;
    res_jitter <= start_off;
  end

  always_ff @(posedge result_time_clk) begin
    res_task <= s3_index;
    res_ts <= s3_ts;
  end

  always_ff @(posedge answer_clk)
    tbl_rdata <= pseudo_write ? pseudo_wdata : pseudo_id == TABLE_B ? entry_b : entry_a;

  // exec_acc is finished a cycle after the offset, because two adders in a row do not fit
  // in one cycle, and the result goes straight to the table and into the bypass
  logic [25:0] exec_sum;
  logic [24:0] exec_stop;
  logic [24:0] exec_next;

  assign exec_sum = {exec_operand_s4[24], exec_operand_s4} + {2'b00, offset_s4};
  assign exec_stop = !exec_sum[25] && exec_sum[24] ? {1'b0, OFFSET_MAX} : exec_sum[24:0];

  always_comb
    case (exec_step_s4)
      EXEC_CLEAR:  exec_next = 25'd0;
      EXEC_START:  exec_next = -{1'b0, offset_s4};
      EXEC_STOP:   exec_next = exec_stop;
      EXEC_RESUME: exec_next = exec_operand_s4 - {1'b0, offset_s4};
      default:     exec_next = exec_operand_s4;
    endcase

  assign write_b_word = {write_b_upper, exec_next};

  always_ff @(posedge clk)
    if (write_b_strobe)
      bypass_b_data <= write_b_word;

  assign res_response = offset_s4;
  assign res_exec = result_running ? exec_stop[23:0] : exec_operand_s4[23:0];

  // an event read must never meet a table write on the single port
  assert property (@(posedge clk) ev_valid |-> !write_a_strobe && !write_b_strobe && !clear_write);

  // held table access fields stay in use until the histogram write, seven cycles on
  logic pseudo_enter;

  assign pseudo_enter = ev_valid && ev_pseudo;

  assert property (@(posedge clk)
    pseudo_enter |-> !$past(pseudo_enter, 1) && !$past(pseudo_enter, 2) && !$past(pseudo_enter, 3)
      && !$past(pseudo_enter, 4) && !$past(pseudo_enter, 5) && !$past(pseudo_enter, 6)
      && !$past(pseudo_enter, 7));

endmodule
