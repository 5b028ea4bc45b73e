module clock_reset (
  input clk,
  input trace_clk,
  input ring_clk,
  input rst_n,
  input test_mode,
  input core_reset,
  input trace_reset,
  input mbist_running,
  input clear_active,
  output trace_clk_int,
  output ring_clk_int,
  output cfg_rst_n,
  output core_rst_n,
  output core_held,
  output core_link_rst_n,
  output trace_rst_n,
  output ring_rst_n,
  output trig_clk,
  output trig_phase
);

  // test clock muxes
  clock_mux u_trace_clock_mux (
    .clk0(trace_clk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(trace_clk_int)
  );

  clock_mux u_ring_clock_mux (
    .clk0(ring_clk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(ring_clk_int)
  );

  // chip reset
  reset_sync u_cfg_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(cfg_rst_n)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk_int),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(ring_rst_n)
  );

  // core reset
  logic core_rst_q;

  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      core_rst_q <= 1'b0;
    end else begin
      core_rst_q <= !(core_reset || mbist_running);
    end
  end

  clock_mux u_core_reset_bypass (
    .clk0(core_rst_q),
    .clk1(rst_n),
    .select(test_mode),
    .clk_out(core_rst_n)
  );

  // the same state as a plain signal, for status and access refusal
  logic core_held_q;

  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      core_held_q <= 1'b1;
    end else begin
      core_held_q <= core_reset || mbist_running;
    end
  end

  assign core_held = core_held_q;

  // trace link reset
  logic link_rst_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_rst_q <= 1'b0;
    end else begin
      link_rst_q <= !(clear_active || trace_reset);
    end
  end

  clock_mux u_link_reset_bypass (
    .clk0(link_rst_q),
    .clk1(rst_n),
    .select(test_mode),
    .clk_out(core_link_rst_n)
  );

  // the writer side is released two trace_clk edges after the reader side
  reset_sync u_trace_reset (
    .clk(trace_clk_int),
    .rst_n(core_link_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(trace_rst_n)
  );

  // trigger clock divider
  logic trig_clk_q;
  logic trig_phase_q;

  always_ff @(negedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      trig_clk_q <= 1'b0;
    end else begin
      trig_clk_q <= !trig_clk_q;
    end
  end

  // trig_out loads while trig_clk is high, one and a half cycles ahead of its next rise
  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      trig_phase_q <= 1'b0;
    end else begin
      trig_phase_q <= !trig_clk_q;
    end
  end

  assign trig_clk = trig_clk_q;
  assign trig_phase = trig_phase_q;

endmodule
