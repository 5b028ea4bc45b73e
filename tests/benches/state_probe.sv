module state_probe;

  int cycle = 0;
  int last_accept = 0;
  logic follow = 1'b0;

  initial
    cases_tb.state_probes++;

  // Each accepted message leaves its distance from the one before and the quiet flush in its own cycle and the
  // next, and each retired event the edge at which RETIRED counts it. The block reads the values that stood before
  // the edge, as the flops load after it.
  always @(posedge cases_tb.clk) begin
    cycle++;
    if (follow) begin
      if (cases_tb.dut.u_core.quiet_active === 1'b1)
        cases_tb.accept_flush[$] |= 2'b01;
      follow = 1'b0;
    end
    if (cases_tb.dut.u_core.u_event_demux.message === 1'b1) begin
      cases_tb.accept_gaps.push_back(cycle - last_accept);
      cases_tb.accept_flush.push_back(cases_tb.dut.u_core.quiet_active === 1'b1 ? 2'b10 : 2'b00);
      last_accept = cycle;
      follow = 1'b1;
    end
    if (cases_tb.dut.u_core.retired_pulse === 1'b1)
      cases_tb.retire_time = $realtime;
  end

  // the core reset, and the pins as they stood before the edge that asserts it
  always @(negedge cases_tb.dut.u_core.core_rst_n) begin
    cases_tb.core_reset_fall = $realtime;
    cases_tb.pins_at_reset = cases_tb.trig_before_edge;
    cases_tb.core_in_reset = 1'b1;
  end

  always @(posedge cases_tb.dut.u_core.core_rst_n) begin
    cases_tb.core_reset_rise = $realtime;
    cases_tb.core_in_reset = 1'b0;
  end

endmodule

bind cases_tb state_probe u_state_probe ();
