// Counts the cycles in which an event of the probed core meets its queue at 255
// with a write held in the demux register. The outcome is judged at the
// registers, and the probe only shows that the race took place.
module race_probe;

  for (genvar core = 0; core < 8; core++) begin : g_core
    always @(posedge cases_tb.clk)
      if (core == cases_tb.race_core && cases_tb.dut.u_core.u_event_demux.queued &&
          cases_tb.dut.u_core.u_event_demux.core == 3'(core) &&
          cases_tb.dut.u_core.g_queue[core].u_core_queue.wr_valid &&
          cases_tb.dut.u_core.g_queue[core].u_core_queue.count == 9'd255)
        cases_tb.race_hits++;
  end

endmodule

bind cases_tb race_probe u_race_probe ();
