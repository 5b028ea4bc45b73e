module hinnoya_core #(
  parameter int WINDOW = 3
) (
  input clk,
  input rst_n,
  input test_mode,
  input scan_en,
  input [3:0] scan_in,
  output [3:0] scan_out,
  input trace_clk,
  input [1:0] trace_ctl,
  input [31:0] trace_data,
  input ring_clk,
  input ring_in,
  input ring_in_frame,
  output ring_out,
  output ring_out_frame,
  output trig_clk,
  output [7:0] trig_out
);

  localparam int CORES = 8;

  // chains are stitched in the layout
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = 4'd0;

  // clocks and resets
  logic trace_clk_int;
  logic ring_clk_int;
  logic cfg_rst_n;
  logic core_rst_n;
  logic core_held;
  logic core_link_rst_n;
  logic trace_rst_n;
  logic ring_rst_n;
  logic trig_phase;
  logic core_reset;
  logic trace_reset;
  logic mbist_running;
  logic clear_active;

  clock_reset u_clock_reset (
    .clk(clk),
    .trace_clk(trace_clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_reset(core_reset),
    .trace_reset(trace_reset),
    .mbist_running(mbist_running),
    .clear_active(clear_active),
    .trace_clk_int(trace_clk_int),
    .ring_clk_int(ring_clk_int),
    .cfg_rst_n(cfg_rst_n),
    .core_rst_n(core_rst_n),
    .core_held(core_held),
    .core_link_rst_n(core_link_rst_n),
    .trace_rst_n(trace_rst_n),
    .ring_rst_n(ring_rst_n),
    .trig_clk(trig_clk),
    .trig_phase(trig_phase)
  );

  // trace receiver and clock crossing
  logic trace_wr_valid;
  logic [48:0] trace_wr_data;
  logic trace_wr_full;
  logic fifo_valid;
  logic [48:0] fifo_data;
  logic fifo_ready;

  trace_rx u_trace_rx (
    .trace_clk(trace_clk_int),
    .rst_n(trace_rst_n),
    .trace_ctl(trace_ctl),
    .trace_data(trace_data),
    .wr_valid(trace_wr_valid),
    .wr_data(trace_wr_data),
    .wr_full(trace_wr_full)
  );

  event_cdc u_event_cdc (
    .scan_en(scan_en),
    .wr_clk(trace_clk_int),
    .wr_rst_n(trace_rst_n),
    .wr_valid(trace_wr_valid),
    .wr_data(trace_wr_data),
    .wr_full(trace_wr_full),
    .rd_clk(clk),
    .rd_rst_n(core_link_rst_n),
    .rd_valid(fifo_valid),
    .rd_data(fifo_data),
    .rd_ready(fifo_ready)
  );

  // demux
  logic [CORES-1:0] queue_full;
  logic [CORES-1:0] q_wr_valid;
  logic [47:0] q_wr_entry;
  logic [255:0] last_seen;
  logic [CORES-1:0] seen;
  logic [31:0] newest;
  logic newest_valid;
  logic clear_seen;
  logic msg_pulse;
  logic format_error_pulse;
  logic framing_error_pulse;
  logic fifo_lost_pulse;
  logic [CORES-1:0] drop_pulse;

  event_demux u_event_demux (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_ready(fifo_ready),
    .queue_full(queue_full),
    .q_wr_valid(q_wr_valid),
    .q_wr_entry(q_wr_entry),
    .last_seen(last_seen),
    .seen(seen),
    .newest(newest),
    .newest_valid(newest_valid),
    .clear_seen(clear_seen),
    .msg_pulse(msg_pulse),
    .format_error_pulse(format_error_pulse),
    .framing_error_pulse(framing_error_pulse),
    .fifo_lost_pulse(fifo_lost_pulse),
    .drop_pulse(drop_pulse)
  );

  // memory test bus
  logic bist_en;
  logic bist_req;
  logic bist_write;
  logic [7:0] bist_addr;
  logic bist_pattern;
  logic bist_check;
  logic bist_expect;
  logic bist_clear;
  logic [CORES-1:0] queue_bist_fail;
  logic [1:0] tracker_bist_fail;
  logic [1:0] histogram_bist_fail;
  logic [1:0] trigger_bist_fail;

  // per-core queues
  logic [71:0] queue_level;
  logic [CORES-1:0] fill_valid;
  logic [383:0] fill_entry;
  logic [CORES-1:0] hidden;
  logic [CORES-1:0] pop;

  for (genvar core = 0; core < CORES; core++) begin : g_queue
    core_queue #(
      .WINDOW(WINDOW)
    ) u_core_queue (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .wr_valid(q_wr_valid[core]),
      .wr_entry(q_wr_entry),
      .full(queue_full[core]),
      .level(queue_level[9 * core +: 9]),
      .fill_valid(fill_valid[core]),
      .fill_entry(fill_entry[48 * core +: 48]),
      .hidden(hidden[core]),
      .pop(pop[core]),
      .clear_active(clear_active),
      .bist_en(bist_en),
      .bist_req(bist_req),
      .bist_write(bist_write),
      .bist_addr(bist_addr),
      .bist_pattern(bist_pattern),
      .bist_check(bist_check),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .bist_fail(queue_bist_fail[core])
    );
  end

  // merge
  logic merge_enable;
  logic [31:0] holdoff;
  logic [23:0] quiet_limit;
  logic quiet_active;
  logic tbl_req;
  logic [2:0] tbl_id;
  logic [7:0] tbl_index;
  logic tbl_write;
  logic [63:0] tbl_wdata;
  logic tbl_ack;
  logic ev_valid;
  logic ev_pseudo;
  logic [31:0] ev_ts;
  logic [7:0] ev_task;
  logic [3:0] ev_event;
  logic [2:0] ev_core;
  logic ev_late;
  logic ev_drop_before;
  logic ev_parity_error;
  logic [2:0] ev_tbl_id;
  logic [7:0] ev_tbl_index;
  logic ev_tbl_write;
  logic [63:0] ev_tbl_wdata;
  logic retired_pulse;
  logic late_pulse;
  logic parity_error_pulse;
  logic busy_pulse;

  merge #(
    .WINDOW(WINDOW)
  ) u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .merge_enable(merge_enable),
    .clear_active(clear_active),
    .holdoff(holdoff),
    .quiet_limit(quiet_limit),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .hidden(hidden),
    .pop(pop),
    .last_seen(last_seen),
    .seen(seen),
    .newest(newest),
    .newest_valid(newest_valid),
    .msg_pulse(msg_pulse),
    .clear_seen(clear_seen),
    .quiet_active(quiet_active),
    .tbl_req(tbl_req),
    .tbl_id(tbl_id),
    .tbl_index(tbl_index),
    .tbl_write(tbl_write),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .ev_valid(ev_valid),
    .ev_pseudo(ev_pseudo),
    .ev_ts(ev_ts),
    .ev_task(ev_task),
    .ev_event(ev_event),
    .ev_core(ev_core),
    .ev_late(ev_late),
    .ev_drop_before(ev_drop_before),
    .ev_parity_error(ev_parity_error),
    .ev_tbl_id(ev_tbl_id),
    .ev_tbl_index(ev_tbl_index),
    .ev_tbl_write(ev_tbl_write),
    .ev_tbl_wdata(ev_tbl_wdata),
    .retired_pulse(retired_pulse),
    .late_pulse(late_pulse),
    .parity_error_pulse(parity_error_pulse),
    .busy_pulse(busy_pulse)
  );

  // the table pipeline has no use for these event flags, which are only counted
  logic unused_event_flags;

  assign unused_event_flags = ^{ev_core, ev_late, ev_drop_before, ev_parity_error};

  // table clear engine
  logic clear_write;
  logic clear_bounds;
  logic [7:0] clear_index;

  table_clear u_table_clear (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .start_full(mbist_running),
    .clear_active(clear_active),
    .clear_write(clear_write),
    .clear_bounds(clear_bounds),
    .clear_index(clear_index)
  );

  // task tracker
  logic [575:0] monitor;
  logic slot_valid_s2;
  logic [5:0] slot_s2;
  logic pseudo_valid_s2;
  logic [2:0] pseudo_id;
  logic [7:0] pseudo_index;
  logic pseudo_write;
  logic [63:0] pseudo_wdata;
  logic res_valid;
  logic res_monitored;
  logic [5:0] res_slot;
  logic [7:0] res_task;
  logic [31:0] res_ts;
  logic [23:0] res_response;
  logic [23:0] res_jitter;
  logic [23:0] res_exec;
  logic seq_error_pulse;
  logic act_overrun_pulse;
  logic tracker_tbl_done;
  logic [63:0] tracker_tbl_rdata;

  task_tracker u_task_tracker (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear_write(clear_write),
    .clear_index(clear_index),
    .ev_valid(ev_valid),
    .ev_pseudo(ev_pseudo),
    .ev_ts(ev_ts),
    .ev_task(ev_task),
    .ev_event(ev_event),
    .ev_tbl_id(ev_tbl_id),
    .ev_tbl_index(ev_tbl_index),
    .ev_tbl_write(ev_tbl_write),
    .ev_tbl_wdata(ev_tbl_wdata),
    .monitor(monitor),
    .slot_valid_s2(slot_valid_s2),
    .slot_s2(slot_s2),
    .pseudo_valid_s2(pseudo_valid_s2),
    .pseudo_id(pseudo_id),
    .pseudo_index(pseudo_index),
    .pseudo_write(pseudo_write),
    .pseudo_wdata(pseudo_wdata),
    .res_valid(res_valid),
    .res_monitored(res_monitored),
    .res_slot(res_slot),
    .res_task(res_task),
    .res_ts(res_ts),
    .res_response(res_response),
    .res_jitter(res_jitter),
    .res_exec(res_exec),
    .seq_error_pulse(seq_error_pulse),
    .act_overrun_pulse(act_overrun_pulse),
    .tbl_done(tracker_tbl_done),
    .tbl_rdata(tracker_tbl_rdata),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(tracker_bist_fail)
  );

  // execution time is kept in tracker B but not binned or bounded
  logic unused_exec;

  assign unused_exec = ^res_exec;

  // bounds, log and trigger pins
  logic trigger_enable;
  logic drop_alert;
  logic hist_valid;
  logic [5:0] hist_slot;
  logic [3:0] hist_response_bin;
  logic [3:0] hist_jitter_bin;
  logic hist_pseudo_valid;
  logic violation_pulse;
  logic [8:0] log_pointer;
  logic trigger_tbl_done;
  logic [63:0] trigger_tbl_rdata;

  trigger_unit u_trigger_unit (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .core_held(core_held),
    .scan_en(scan_en),
    .clear_write(clear_write),
    .clear_bounds(clear_bounds),
    .clear_index(clear_index),
    .trigger_enable(trigger_enable),
    .drop_request(|drop_pulse && drop_alert && trigger_enable),
    .trig_phase(trig_phase),
    .slot_valid_s2(slot_valid_s2),
    .slot_s2(slot_s2),
    .pseudo_valid_s2(pseudo_valid_s2),
    .pseudo_id(pseudo_id),
    .pseudo_index(pseudo_index),
    .pseudo_write(pseudo_write),
    .pseudo_wdata(pseudo_wdata),
    .res_valid(res_valid),
    .res_monitored(res_monitored),
    .res_slot(res_slot),
    .res_task(res_task),
    .res_ts(res_ts),
    .res_response(res_response),
    .res_jitter(res_jitter),
    .hist_valid(hist_valid),
    .hist_slot(hist_slot),
    .hist_response_bin(hist_response_bin),
    .hist_jitter_bin(hist_jitter_bin),
    .hist_pseudo_valid(hist_pseudo_valid),
    .trig_out(trig_out),
    .violation_pulse(violation_pulse),
    .log_pointer(log_pointer),
    .tbl_done(trigger_tbl_done),
    .tbl_rdata(trigger_tbl_rdata),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(trigger_bist_fail)
  );

  // histograms
  logic histogram_tbl_done;
  logic [63:0] histogram_tbl_rdata;

  histogram u_histogram (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear_write(clear_write),
    .clear_index(clear_index),
    .hist_valid(hist_valid),
    .hist_slot(hist_slot),
    .hist_response_bin(hist_response_bin),
    .hist_jitter_bin(hist_jitter_bin),
    .hist_pseudo_valid(hist_pseudo_valid),
    .pseudo_id(pseudo_id),
    .pseudo_index(pseudo_index),
    .pseudo_write(pseudo_write),
    .pseudo_wdata(pseudo_wdata),
    .tbl_done(histogram_tbl_done),
    .tbl_rdata(histogram_tbl_rdata),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(histogram_bist_fail)
  );

  // table answer, one unit at a time
  logic tbl_done;
  logic [63:0] tbl_rdata;

  assign tbl_done = tracker_tbl_done || histogram_tbl_done || trigger_tbl_done;

  always_comb begin
    if (tracker_tbl_done) begin
      tbl_rdata = tracker_tbl_rdata;
    end else if (histogram_tbl_done) begin
      tbl_rdata = histogram_tbl_rdata;
    end else begin
      tbl_rdata = trigger_tbl_rdata;
    end
  end

  // memory test
  logic mbist_start;
  logic mbist_done;
  logic [13:0] mbist_fail;

  mbist_ctrl u_mbist_ctrl (
    .clk(clk),
    .rst_n(cfg_rst_n),
    .start(mbist_start),
    .running(mbist_running),
    .done(mbist_done),
    .fail(mbist_fail),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail({trigger_bist_fail, histogram_bist_fail, tracker_bist_fail, queue_bist_fail})
  );

  // register ring
  logic ring_req;
  logic ring_write;
  logic [15:0] ring_addr;
  logic [31:0] ring_wdata;
  logic ring_ack;
  logic ring_accepted;
  logic [31:0] ring_rdata;

  ring_node u_ring_node (
    .ring_clk(ring_clk_int),
    .rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_in_frame(ring_in_frame),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .req(ring_req),
    .write(ring_write),
    .addr(ring_addr),
    .wdata(ring_wdata),
    .ack(ring_ack),
    .accepted(ring_accepted),
    .rdata(ring_rdata)
  );

  reg_block u_reg_block (
    .clk(clk),
    .cfg_rst_n(cfg_rst_n),
    .core_rst_n(core_rst_n),
    .core_held(core_held),
    .scan_en(scan_en),
    .req(ring_req),
    .write(ring_write),
    .addr(ring_addr),
    .wdata(ring_wdata),
    .ack(ring_ack),
    .accepted(ring_accepted),
    .rdata(ring_rdata),
    .merge_enable(merge_enable),
    .trigger_enable(trigger_enable),
    .drop_alert(drop_alert),
    .core_reset(core_reset),
    .trace_reset(trace_reset),
    .holdoff(holdoff),
    .quiet_limit(quiet_limit),
    .mbist_start(mbist_start),
    .monitor(monitor),
    .clear_active(clear_active),
    .quiet_active(quiet_active),
    .mbist_running(mbist_running),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .msg_pulse(msg_pulse),
    .format_error_pulse(format_error_pulse),
    .framing_error_pulse(framing_error_pulse),
    .fifo_lost_pulse(fifo_lost_pulse),
    .drop_pulse(drop_pulse),
    .late_pulse(late_pulse),
    .retired_pulse(retired_pulse),
    .busy_pulse(busy_pulse),
    .violation_pulse(violation_pulse),
    .seq_error_pulse(seq_error_pulse),
    .act_overrun_pulse(act_overrun_pulse),
    .parity_error_pulse(parity_error_pulse),
    .log_pointer(log_pointer),
    .queue_level(queue_level),
    .tbl_req(tbl_req),
    .tbl_id(tbl_id),
    .tbl_index(tbl_index),
    .tbl_write(tbl_write),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_done(tbl_done),
    .tbl_rdata(tbl_rdata)
  );

endmodule
