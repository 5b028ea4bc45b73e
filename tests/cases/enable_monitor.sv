package enable_log;
  int cycles [string];
  int active [string];
  int wrong [string];
  int breaches = 0;

  // macros in the order of the MBIST_STATUS fail bits
  string names [14] = '{
    "queue0", "queue1", "queue2", "queue3", "queue4", "queue5", "queue6", "queue7",
    "tracker_a", "tracker_b", "response", "jitter", "log", "bounds"
  };

  function automatic string macro_path(int index);
    if (index < 8)
      return $sformatf("u_core.g_queue[%0d].u_core_queue.u_sram.u_macro", index);
    case (index)
      8: return "u_core.u_task_tracker.u_table_a.u_macro";
      9: return "u_core.u_task_tracker.u_table_b.u_macro";
      10: return "u_core.u_histogram.u_response.u_macro";
      11: return "u_core.u_histogram.u_jitter.u_macro";
      12: return "u_core.u_trigger_unit.u_log.u_macro";
      default: return "u_core.u_trigger_unit.u_bounds.u_macro";
    endcase
  endfunction

  function automatic string find(int index);
    string tail;
    tail = macro_path(index);
    foreach (cycles[key])
      if (key.len() >= tail.len() && key.substr(key.len() - tail.len(), key.len() - 1) == tail)
        return key;
    return "";
  endfunction

  // one line a macro, then the verdict, which needs every macro seen and no breach
  function automatic int report(string label);
    int missing;
    missing = 0;
    $display("memory enables over %s: macro, cycles judged, cycles with A_MEN high, share, breaches", label);
    for (int m = 0; m < 14; m++) begin
      string key;
      string padded;
      key = find(m);
      padded = names[m];
      while (padded.len() < 10)
        padded = {padded, " "};
      if (key == "") begin
        missing++;
        $display("memory enables %s no cycle judged", padded);
      end else begin
        $display("memory enables %s %9d %9d %7.4f %9d", padded, cycles[key], active[key],
                 real'(active[key]) / real'(cycles[key]), wrong[key]);
      end
    end
    $display("memory enables: %0d macros seen, %0d missing, %0d cycles with A_REN or A_WEN high or unknown while A_MEN was low",
             cycles.num(), missing, breaches);
    return missing + breaches;
  endfunction
endpackage

// Each macro cycle from the first known A_MEN on is judged at the rising edge of A_CLK. A_REN or A_WEN
// high or unknown while A_MEN is low is a breach, and so is an unknown A_MEN.
module enable_monitor (
  input clk,
  input men,
  input ren,
  input wen
);

  string path;
  logic armed;

  initial begin
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 11);
    armed = 1'b0;
  end

  function automatic void breach(string text);
    enable_log::breaches++;
    enable_log::wrong[path]++;
    if (enable_log::breaches <= 20)
      $error("%s at %0.1f ns: %s", path, $realtime, text);
  endfunction

  always @(posedge clk) begin
    if (men === 1'b0 || men === 1'b1)
      armed = 1'b1;
    if (armed) begin
      enable_log::cycles[path]++;
      if (!enable_log::wrong.exists(path))
        enable_log::wrong[path] = 0;
      if (men === 1'b1)
        enable_log::active[path]++;
      else if (men !== 1'b0)
        breach($sformatf("A_MEN is %b", men));
      else if (ren !== 1'b0 || wen !== 1'b0)
        breach($sformatf("A_REN %b and A_WEN %b with A_MEN low", ren, wen));
    end
  end

endmodule

bind RM_IHPSG13_1P_256x48_c2_bm_bist enable_monitor u_enables (
  .clk(A_CLK),
  .men(A_MEN),
  .ren(A_REN),
  .wen(A_WEN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist enable_monitor u_enables (
  .clk(A_CLK),
  .men(A_MEN),
  .ren(A_REN),
  .wen(A_WEN)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist enable_monitor u_enables (
  .clk(A_CLK),
  .men(A_MEN),
  .ren(A_REN),
  .wen(A_WEN)
);
