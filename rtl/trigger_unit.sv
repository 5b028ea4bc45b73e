module trigger_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        core_held,
  input  logic        scan_en,
  input  logic        clear_write,
  input  logic        clear_bounds,
  input  logic [7:0]  clear_index,
  input  logic        trigger_enable,
  input  logic        drop_request,
  input  logic        trig_phase,
  input  logic        slot_valid_s2,
  input  logic [5:0]  slot_s2,
  input  logic        pseudo_valid_s2,
  input  logic [2:0]  pseudo_id,
  input  logic [7:0]  pseudo_index,
  input  logic        pseudo_write,
  input  logic [63:0] pseudo_wdata,
  input  logic        res_valid,
  input  logic        res_monitored,
  input  logic [5:0]  res_slot,
  input  logic [7:0]  res_task,
  input  logic [31:0] res_ts,
  input  logic [23:0] res_response,
  input  logic [23:0] res_jitter,
  output logic        hist_valid,
  output logic [5:0]  hist_slot,
  output logic [3:0]  hist_response_bin,
  output logic [3:0]  hist_jitter_bin,
  output logic        hist_pseudo_valid,
  output logic [7:0]  trig_out,
  output logic        violation_pulse,
  output logic [8:0]  log_pointer,
  output logic        tbl_done,
  output logic [63:0] tbl_rdata,
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  localparam logic [2:0] TABLE_RESPONSE = 3'd2;
  localparam logic [2:0] TABLE_JITTER   = 3'd3;
  localparam logic [2:0] TABLE_LOG      = 3'd4;
  localparam logic [2:0] TABLE_BOUNDS   = 3'd5;

  function automatic logic [3:0] bin_of(input logic [23:0] value, input logic [4:0] shift);
    logic [23:0] shifted;
    shifted = value >> shift;
    return shifted[23:4] != 20'd0 ? 4'd15 : shifted[3:0];
  endfunction

  // stage 3
  logic pseudo_valid_s3;
  logic bounds_write_s3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pseudo_valid_s3 <= 1'b0;
      bounds_write_s3 <= 1'b0;
    end else begin
      pseudo_valid_s3 <= pseudo_valid_s2;
      bounds_write_s3 <= pseudo_valid_s2 && pseudo_id == TABLE_BOUNDS && pseudo_write;
    end

  // bounds are read at edge 2 and written by table accesses at edge 3, before the next
  // slot reads at edge 4, so this table needs no bypass
  logic        clear_bounds_write;
  logic [63:0] bounds_rdata;

  assign clear_bounds_write = clear_write && clear_bounds && clear_index[7:6] == 2'b00;

  sram_64x64 u_bounds (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          (clear_bounds_write || bounds_write_s3 || slot_valid_s2
                   || pseudo_valid_s2 && pseudo_id == TABLE_BOUNDS && !pseudo_write),
    .write        (clear_bounds_write || bounds_write_s3),
    .addr         (clear_bounds_write ? clear_index[5:0] : slot_valid_s2 ? slot_s2 : pseudo_index[5:0]),
    .wdata        (clear_bounds_write ? 64'd0 : pseudo_wdata),
    .rdata        (bounds_rdata),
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

  // bounds compare
  logic [23:0] response_bound;
  logic [23:0] jitter_bound;
  logic [4:0]  response_shift;
  logic [4:0]  jitter_shift;
  logic [2:0]  bound_pin;
  logic        bound_trigger;
  logic        checked;
  logic        response_broken;
  logic        jitter_broken;

  assign response_bound = bounds_rdata[23:0];
  assign jitter_bound = bounds_rdata[47:24];
  assign response_shift = bounds_rdata[52:48];
  assign jitter_shift = bounds_rdata[57:53];
  assign bound_pin = bounds_rdata[60:58];
  assign bound_trigger = bounds_rdata[61];

  assign checked = res_valid && res_monitored;
  assign response_broken = response_bound != 24'd0 && res_response > response_bound;
  assign jitter_broken = jitter_bound != 24'd0 && res_jitter > jitter_bound;

  // stage 4
  logic pseudo_valid_s4;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pseudo_valid_s4 <= 1'b0;
    else
      pseudo_valid_s4 <= pseudo_valid_s3;

  // stage 5: violation and bins
  logic        pseudo_valid_s5;
  logic        trigger_fire_s5;
  logic [2:0]  trigger_pin_s5;
  logic [63:0] log_word_s5;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pseudo_valid_s5 <= 1'b0;
      violation_pulse <= 1'b0;
      trigger_fire_s5 <= 1'b0;
      hist_valid <= 1'b0;
      hist_pseudo_valid <= 1'b0;
    end else begin
      pseudo_valid_s5 <= pseudo_valid_s4;
      violation_pulse <= checked && (response_broken || jitter_broken);
      trigger_fire_s5 <= checked && (response_broken || jitter_broken) && bound_trigger && trigger_enable;
      hist_valid <= checked;
      hist_pseudo_valid <= pseudo_valid_s4 && (pseudo_id == TABLE_RESPONSE || pseudo_id == TABLE_JITTER);
    end

  logic checked_clk;
  logic log_word_clk;

  clock_gate u_checked_clock_gate (
    .clk          (clk),
    .enable       (checked),
    .test_enable  (scan_en),
    .gclk         (checked_clk)
  );

  clock_gate u_log_word_clock_gate (
    .clk          (clk),
    .enable       (checked),
    .test_enable  (scan_en),
    .gclk         (log_word_clk)
  );

  always_ff @(posedge checked_clk) begin
    hist_slot <= res_slot;
    hist_response_bin <= bin_of(res_response, response_shift);
    hist_jitter_bin <= bin_of(res_jitter, jitter_shift);
    trigger_pin_s5 <= bound_pin;
  end

  always_ff @(posedge log_word_clk)
    log_word_s5 <= {res_ts, res_task, jitter_broken, response_broken,
                    res_response[23:22] != 2'b00 ? 22'h3F_FFFF : res_response[21:0]};

  // the log is written at edge 5 and read by table accesses at edge 4, after the previous
  // slot wrote at edge 3, so this table needs no bypass either
  logic        log_write;
  logic [63:0] log_rdata;

  assign log_write = violation_pulse || pseudo_valid_s5 && pseudo_id == TABLE_LOG && pseudo_write;

  sram_256x64 u_log (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          (clear_write || log_write || pseudo_valid_s4 && pseudo_id == TABLE_LOG && !pseudo_write),
    .write        (clear_write || log_write),
    .addr         (clear_write ? clear_index : violation_pulse ? log_pointer[7:0] : pseudo_index),
    .wdata        (clear_write ? 64'd0 : violation_pulse ? log_word_s5 : pseudo_wdata),
    .rdata        (log_rdata),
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

  // log pointer and trigger request
  logic       pseudo_valid_s6;
  logic [7:0] trigger_request;

  // drop requests take one register on their way from the queues, then join pin 7's requests
  logic       drop_request_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pseudo_valid_s6 <= 1'b0;
      drop_request_q <= 1'b0;
      trigger_request <= 8'd0;
    end else begin
      pseudo_valid_s6 <= pseudo_valid_s5;
      drop_request_q <= drop_request;
      trigger_request <= (trigger_fire_s5 ? 8'd1 << trigger_pin_s5 : 8'd0) | {drop_request_q, 7'd0};
    end

  // open while the reset is low, so that a simulation that starts in reset still clocks the reset in
  logic pointer_clk;

  clock_gate u_pointer_clock_gate (
    .clk          (clk),
    .enable       (!rst_n || violation_pulse),
    .test_enable  (scan_en),
    .gclk         (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n)
    if (!rst_n)
      log_pointer <= 9'd0;
    else
      log_pointer <= {log_pointer[8] || log_pointer[7:0] == 8'hFF, log_pointer[7:0] + 8'd1};

  // table access answers: bounds and the unused ids at edge 4, the log at edge 6
  logic answer_bounds;
  logic answer_log;

  assign answer_bounds = pseudo_valid_s4 && (pseudo_id == TABLE_BOUNDS || pseudo_id[2:1] == 2'b11);
  assign answer_log = pseudo_valid_s6 && pseudo_id == TABLE_LOG;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      tbl_done <= 1'b0;
    else
      tbl_done <= answer_bounds || answer_log;

  logic answer_clk;

  clock_gate u_answer_clock_gate (
    .clk          (clk),
    .enable       (answer_bounds || answer_log),
    .test_enable  (scan_en),
    .gclk         (answer_clk)
  );

  always_ff @(posedge answer_clk)
    if (answer_bounds)
      tbl_rdata <= pseudo_id != TABLE_BOUNDS ? 64'd0 : pseudo_write ? pseudo_wdata : bounds_rdata;
    else
      tbl_rdata <= pseudo_write ? pseudo_wdata : log_rdata;

  // pins change only at the edge that ends a trig_phase cycle, 1.5 cycles before trig_clk
  // rises, and requests that arrive between two updates are merged into one. A core reset
  // clears the pending requests at once and the pins at the next such edge, as core_held
  // rises with it; only the chip reset clears the pins asynchronously, and trig_clk stops
  // with it
  logic [7:0] trigger_pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      trigger_pending <= 8'd0;
    else if (trig_phase)
      trigger_pending <= 8'd0;
    else
      trigger_pending <= trigger_pending | trigger_request;

  always_ff @(posedge clk or negedge cfg_rst_n)
    if (!cfg_rst_n)
      trig_out <= 8'd0;
    else if (trig_phase)
      trig_out <= core_held ? 8'd0 : trigger_pending | trigger_request;

  // checks start one cycle after reset, and a reset in the middle ends them; the pin check
  // runs through core resets, which must not move the pins off their update edges either
  logic checks_armed;
  logic pin_checks_armed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      checks_armed <= 1'b0;
    else
      checks_armed <= 1'b1;

  always_ff @(posedge clk or negedge cfg_rst_n)
    if (!cfg_rst_n)
      pin_checks_armed <= 1'b0;
    else
      pin_checks_armed <= 1'b1;

  assert property (@(posedge clk) pin_checks_armed && !trig_phase |=> $stable(trig_out) || !pin_checks_armed);

  // the request register loads five cycles after the merge output register, so a pin that
  // is high within three more cycles meets the eight-cycle bound
  for (genvar pin = 0; pin < 8; pin++) begin : g_latency
    assert property (@(posedge clk)
      $past(trigger_request[pin], 3) && checks_armed && $past(checks_armed) && $past(checks_armed, 2)
        |-> trig_out[pin] || $past(trig_out[pin]) || $past(trig_out[pin], 2));
  end

endmodule
