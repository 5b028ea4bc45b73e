`timescale 1ns / 1ps

module gate_activity;

  hinnoya_tb bench ();

  localparam int GROUPS = 64;

  // window of the count, the bench's steady window of the run
  real from_ns;
  real to_ns;
  logic counting;

  initial begin
    if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns))
      $fatal(1, "the count needs +from_ns and +to_ns");
    counting = 1'b0;
    #(from_ns);
    counting = 1'b1;
    #(to_ns - from_ns);
    counting = 1'b0;
  end

  // load conditions of each register group, by group number
  string names [GROUPS];
  int loads [GROUPS];
  logic [GROUPS-1:0] load;
  int cycles;
  int trace_cycles;
  int trace_loads [8];
  int memory_idle [14];
  logic [13:0] memory_request;

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      names[g] = "";
      loads[g] = 0;
    end
    for (int e = 0; e < 8; e++)
      trace_loads[e] = 0;
    for (int m = 0; m < 14; m++)
      memory_idle[m] = 0;
    cycles = 0;
    trace_cycles = 0;
  end

  // merge
  for (genvar c = 0; c < 8; c++) begin : g_window
    for (genvar s = 0; s < 3; s++) begin : g_slot
      assign load[3 * c + s] = bench.dut.u_core.u_merge.fill_valid[c]
                               && bench.dut.u_core.u_merge.gen_core[c].u_window.fill_index == s
                               || bench.dut.u_core.u_merge.pop[c] && s < 2;
    end
  end

  assign load[24] = !bench.dut.u_core.u_merge.pop_cycle;
  assign load[25] = bench.dut.u_core.u_merge.release_event;
  assign load[26] = bench.dut.u_core.u_merge.take_table;

  // demux
  assign load[27] = bench.dut.u_core.u_event_demux.fifo_valid && bench.dut.u_core.u_event_demux.fifo_ready;
  assign load[28] = bench.dut.u_core.u_event_demux.message && bench.dut.u_core.u_event_demux.core == 3'd0;
  assign load[29] = bench.dut.u_core.u_event_demux.take_newest;
  assign load[30] = bench.dut.u_core.u_event_demux.stored;

  // queue 0
  assign load[31] = bench.dut.u_core.g_queue[0].u_core_queue.write;
  assign load[32] = bench.dut.u_core.g_queue[0].u_core_queue.read;

  // tracker
  assign load[33] = bench.dut.u_core.u_task_tracker.ev_valid;
  assign load[34] = bench.dut.u_core.u_task_tracker.ev_valid && bench.dut.u_core.u_task_tracker.ev_pseudo;
  assign load[35] = bench.dut.u_core.u_task_tracker.update_a;
  assign load[36] = bench.dut.u_core.u_task_tracker.update_b;
  assign load[37] = bench.dut.u_core.u_task_tracker.result;
  assign load[38] = bench.dut.u_core.u_task_tracker.write_b_strobe;

  // histogram and trigger unit
  assign load[39] = bench.dut.u_core.u_histogram.update_response;
  assign load[40] = bench.dut.u_core.u_histogram.update_jitter;
  assign load[41] = bench.dut.u_core.u_trigger_unit.checked;
  assign load[42] = bench.dut.u_core.u_trigger_unit.violation_pulse;

  // registers and counters
  for (genvar i = 0; i < 20; i++) begin : g_counter
    assign load[43 + i] = bench.dut.u_core.u_reg_block.count_pulse[i]
                          && bench.dut.u_core.u_reg_block.g_counter[i].count_q != 32'hFFFF_FFFF;
  end

  assign load[63] = bench.dut.u_core.u_reg_block.state_q != 3'd0;

  initial begin
    for (int c = 0; c < 8; c++)
      for (int s = 0; s < 3; s++)
        names[3 * c + s] = $sformatf("merge window core %0d slot %0d", c, s);
    names[24] = "merge select";
    names[25] = "merge release";
    names[26] = "merge table access";
    names[27] = "demux FIFO word";
    names[28] = "demux last_seen core 0";
    names[29] = "demux newest";
    names[30] = "demux queue entry";
    names[31] = "queue 0 write";
    names[32] = "queue 0 read";
    names[33] = "tracker stage 2";
    names[34] = "tracker table access";
    names[35] = "tracker update A";
    names[36] = "tracker update B";
    names[37] = "tracker result";
    names[38] = "tracker bypass B";
    names[39] = "histogram response";
    names[40] = "histogram jitter";
    names[41] = "trigger checked";
    names[42] = "trigger violation";
    for (int i = 0; i < 20; i++)
      names[43 + i] = $sformatf("counter %0d", i);
    names[63] = "register access";
  end

  // memory requests, in the order of the MBIST fail bits
  assign memory_request = {
    bench.dut.u_core.u_trigger_unit.u_bounds.req,
    bench.dut.u_core.u_trigger_unit.u_log.req,
    bench.dut.u_core.u_histogram.u_jitter.req,
    bench.dut.u_core.u_histogram.u_response.req,
    bench.dut.u_core.u_task_tracker.u_table_b.req,
    bench.dut.u_core.u_task_tracker.u_table_a.req,
    bench.dut.u_core.g_queue[7].u_core_queue.u_sram.req,
    bench.dut.u_core.g_queue[6].u_core_queue.u_sram.req,
    bench.dut.u_core.g_queue[5].u_core_queue.u_sram.req,
    bench.dut.u_core.g_queue[4].u_core_queue.u_sram.req,
    bench.dut.u_core.g_queue[3].u_core_queue.u_sram.req,
    bench.dut.u_core.g_queue[2].u_core_queue.u_sram.req,
    bench.dut.u_core.g_queue[1].u_core_queue.u_sram.req,
    bench.dut.u_core.g_queue[0].u_core_queue.u_sram.req
  };

  always @(posedge bench.clk) begin
    if (counting) begin
      cycles++;
      for (int g = 0; g < GROUPS; g++)
        if (load[g] === 1'b1)
          loads[g]++;
      for (int m = 0; m < 14; m++)
        if (memory_request[m] !== 1'b1)
          memory_idle[m]++;
    end
  end

  // FIFO entries on the trace clock
  always @(posedge bench.trace_clk) begin
    if (counting) begin
      trace_cycles++;
      for (int e = 0; e < 8; e++)
        if (bench.dut.u_core.u_event_cdc.write === 1'b1 && bench.dut.u_core.u_event_cdc.wr_bin[2:0] == 3'(e))
          trace_loads[e]++;
    end
  end

  final begin
    if (bench.steady_from < from_ns - 1.0 || bench.steady_from > from_ns + 1.0)
      $display("the run's steady window starts at %0.1f ns, not at %0.1f ns", bench.steady_from, from_ns);
    $display("gate activity from %0.1f to %0.1f ns: %0d core cycles, %0d trace cycles", from_ns, to_ns, cycles,
             trace_cycles);
    for (int g = 0; g < GROUPS; g++)
      $display("load %-28s %8d %7.4f", names[g], loads[g], real'(loads[g]) / real'(cycles));
    for (int e = 0; e < 8; e++)
      $display("load FIFO entry %0d %8d %7.4f", e, trace_loads[e], real'(trace_loads[e]) / real'(trace_cycles));
    for (int m = 0; m < 14; m++)
      $display("idle memory %0d %8d %7.4f", m, memory_idle[m], real'(memory_idle[m]) / real'(cycles));
  end

endmodule
