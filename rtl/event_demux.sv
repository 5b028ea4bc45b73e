module event_demux (
  input clk,
  input rst_n,
  input scan_en,
  input fifo_valid,
  input [48:0] fifo_data,
  output logic fifo_ready,
  input [7:0] queue_full,
  output logic [7:0] q_wr_valid,
  output logic [47:0] q_wr_entry,
  output logic [255:0] last_seen,
  output logic [7:0] seen,
  output logic [31:0] newest,
  output logic newest_valid,
  input clear_seen,
  output logic msg_pulse,
  output logic format_error_pulse,
  output logic framing_error_pulse,
  output logic fifo_lost_pulse,
  output logic [7:0] drop_pulse
);

  localparam logic [3:0] EVENT_SYNC = 4'd6;

  // fifo word register
  logic in_valid;
  logic [48:0] in_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_ready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      fifo_ready <= 1'b1;
      in_valid <= fifo_valid && fifo_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_valid && fifo_ready) begin
      in_word <= fifo_data;
    end
  end

  // decode
  logic [31:0] ts;
  logic [7:0] task_id;
  logic [3:0] event_code;
  logic [2:0] core;
  logic [1:0] kind;
  logic [7:0] core_bit;

  assign ts = in_word[31:0];
  assign task_id = in_word[39:32];
  assign event_code = in_word[43:40];
  assign core = in_word[46:44];
  assign kind = in_word[48:47];
  assign core_bit = 8'd1 << core;

  logic message;
  logic queued;
  logic dropped;
  logic stored;

  assign message = in_valid && (kind == 2'b00);
  assign queued = message && (event_code != EVENT_SYNC);
  assign dropped = queued && queue_full[core];
  assign stored = queued && !queue_full[core];

  // queue write
  logic [7:0] drop_pending;
  logic [46:0] entry_body;

  assign entry_body = {2'b00, drop_pending[core], event_code, task_id, ts};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_wr_valid <= '0;
      drop_pending <= '0;
    end else begin
      q_wr_valid <= stored ? core_bit : 8'd0;
      if (dropped) begin
        drop_pending <= drop_pending | core_bit;
      end else if (stored) begin
        drop_pending <= drop_pending & ~core_bit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stored) begin
      q_wr_entry <= {^entry_body, entry_body};
    end
  end

  // timestamps
  // A message in the same cycle as clear_seen is applied after the clear, so
  // the first message of a new period reloads newest.
  logic ts_newer;
  logic take_newest;
  logic [7:0] stale;

  assign ts_newer = 1'((newest - ts) >> 31);
  assign take_newest = message && (clear_seen || !newest_valid || ts_newer);

  // staleness is made sticky by clearing seen, because a core silent for
  // about 2^32 ticks would otherwise look recent again after the wrap
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      stale[c] = (newest - last_seen[32 * c +: 32]) > 32'h4000_0000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= '0;
      newest_valid <= 1'b0;
    end else begin
      seen <= ((clear_seen ? 8'd0 : seen) & ~stale) | (message ? core_bit : 8'd0);
      newest_valid <= message || (newest_valid && !clear_seen);
    end
  end

  // the gates are open while the reset is low, so that a simulation that starts in reset still
  // clocks the reset into these registers
  logic newest_clk;

  clock_gate u_newest_clock_gate (
    .clk(clk),
    .enable(!rst_n || take_newest),
    .test_enable(scan_en),
    .gclk(newest_clk)
  );

  always_ff @(posedge newest_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= '0;
    end else begin
      newest <= ts;
    end
  end

  // last_seen of each core
  for (genvar c = 0; c < 8; c++) begin : g_core
    logic core_clk;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(!rst_n || message && core == 3'(c)),
      .test_enable(scan_en),
      .gclk(core_clk)
    );

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        last_seen[32 * c +: 32] <= '0;
      end else begin
        last_seen[32 * c +: 32] <= ts;
      end
    end
  end

  // counter pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msg_pulse <= 1'b0;
      format_error_pulse <= 1'b0;
      framing_error_pulse <= 1'b0;
      fifo_lost_pulse <= 1'b0;
      drop_pulse <= '0;
    end else begin
      msg_pulse <= message;
      format_error_pulse <= in_valid && (kind == 2'b01);
      framing_error_pulse <= in_valid && (kind == 2'b10);
      fifo_lost_pulse <= in_valid && (kind == 2'b11);
      drop_pulse <= dropped ? core_bit : 8'd0;
    end
  end

endmodule
