// Each recorder keeps its own edge count on the macro's clock, so that no
// count is read in the time step in which another probe writes it. Results go
// into the bench's edges array under the macro's path and a name, counted from
// the edge at which mbist_ctrl takes the start.
module edge_recorder (
  input clk,
  input men,
  input wen,
  input ren,
  input bist_en,
  input bist_men,
  input bist_wen,
  input bist_ren
);

  string path;
  int count;
  int start;
  int phase;

  initial begin
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 9);
    count = 0;
    start = 0;
    phase = 0;
    cases_tb.edge_probes++;
  end

  function automatic void note(string what, int offset);
    cases_tb.edges[{path, " ", what}] = offset;
  endfunction

  always @(posedge clk) begin
    logic functional;
    logic bist;
    int offset;

    functional = men === 1'b1 && (wen === 1'b1 || ren === 1'b1);
    bist = bist_men === 1'b1 && (bist_wen === 1'b1 || bist_ren === 1'b1);
    count++;

    if (functional && cases_tb.dut.u_core.core_rst_n === 1'b0) begin
      cases_tb.reset_requests++;
      $display("reset request at %s at %0.1f ns, with the core reset low", path, $realtime);
    end

    if (cases_tb.dut.u_core.u_mbist_ctrl.start === 1'b1 && cases_tb.dut.u_core.u_mbist_ctrl.running === 1'b0) begin
      start = count;
      phase = 1;
    end
    offset = count - start;

    // started, A_BIST_EN high, low again, first functional request
    case (phase)
      1: begin
        if (functional)
          note("functional_before", offset);
        if (bist_en === 1'b1) begin
          note("enable_first", offset);
          phase = 2;
        end
      end
      2: begin
        if (bist_en === 1'b1) begin
          note("enable_last", offset);
          if (bist) begin
            if (!cases_tb.edges.exists({path, " bist_first"}))
              note("bist_first", offset);
            note("bist_last", offset);
          end
        end else begin
          phase = 3;
        end
      end
      3: begin
        if (functional) begin
          note("functional_after", offset);
          phase = 0;
        end
      end
      default: ;
    endcase
  end

endmodule

module core_probe;

  int count = 0;
  int start = 0;
  logic started = 1'b0;

  initial
    cases_tb.edge_probes++;

  always @(posedge cases_tb.clk) begin
    int offset;
    count++;
    if (cases_tb.dut.u_core.u_mbist_ctrl.start === 1'b1 && cases_tb.dut.u_core.u_mbist_ctrl.running === 1'b0) begin
      start = count;
      started = 1'b1;
    end
    offset = count - start;
    if (started && offset > 0) begin
      if (cases_tb.dut.u_core.u_mbist_ctrl.running === 1'b1) begin
        if (!cases_tb.edges.exists("core running_first"))
          cases_tb.edges["core running_first"] = offset;
        cases_tb.edges["core running_last"] = offset;
      end
      if (cases_tb.dut.u_core.core_rst_n === 1'b0) begin
        if (!cases_tb.edges.exists("core reset_first"))
          cases_tb.edges["core reset_first"] = offset;
        cases_tb.edges["core reset_last"] = offset;
      end
    end
  end

  // the pulse registers that the reset cases aim at
  always @* begin
    cases_tb.log_write_s5 = cases_tb.dut.u_core.u_trigger_unit.pseudo_valid_s5 === 1'b1
                            && cases_tb.dut.u_core.u_trigger_unit.pseudo_id === 3'd4
                            && cases_tb.dut.u_core.u_trigger_unit.pseudo_write === 1'b1;
    cases_tb.overrun_pulse = cases_tb.dut.u_core.u_task_tracker.act_overrun_pulse === 1'b1;
  end

endmodule

bind cases_tb core_probe u_core_probe ();

bind RM_IHPSG13_1P_256x48_c2_bm_bist edge_recorder u_edges (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .ren(A_REN),
  .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist edge_recorder u_edges (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .ren(A_REN),
  .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist edge_recorder u_edges (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .ren(A_REN),
  .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN)
);
