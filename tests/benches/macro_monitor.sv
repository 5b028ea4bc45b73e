package macro_log;
  int operations [string];
  int reads [string];
  int enabled_cycles [string];
  int rule_errors = 0;

  function automatic void clear();
    operations.delete();
    reads.delete();
    enabled_cycles.delete();
  endfunction
endpackage

// Counts the BIST accesses that reach a macro's pins and checks the datasheet's
// rule that no access is sampled in the cycle before, at or after a change of
// A_BIST_EN. The same rule is kept for the functional port, and neither port
// may access the macro while the other one is selected.
module macro_monitor (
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
  logic enable_q;
  logic enable_qq;
  logic access_q;

  initial begin
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 11);
    enable_q = 1'b0;
    enable_qq = 1'b0;
    access_q = 1'b0;
  end

  function automatic void broken(string text);
    macro_log::rule_errors++;
    $error("%s: %s", path, text);
  endfunction

  always @(posedge clk) begin
    logic functional;
    logic bist;
    logic access;

    functional = men === 1'b1 && (wen === 1'b1 || ren === 1'b1);
    bist = bist_men === 1'b1 && (bist_wen === 1'b1 || bist_ren === 1'b1);
    access = functional || bist;

    if (bist_en === 1'b1) begin
      macro_log::enabled_cycles[path]++;
      if (bist) begin
        macro_log::operations[path]++;
        if (bist_ren === 1'b1 && bist_wen !== 1'b1)
          macro_log::reads[path]++;
      end
      if (functional)
        broken("functional access while A_BIST_EN is set");
    end else if (bist_en === 1'b0) begin
      if (bist)
        broken("BIST access while A_BIST_EN is clear");
    end

    if (bist_en !== 1'bx && bist_en !== 1'bz) begin
      if (bist_en !== enable_q && (access || access_q))
        broken("access in the cycle before or at a change of A_BIST_EN");
      if (enable_q !== enable_qq && access)
        broken("access in the cycle after a change of A_BIST_EN");
      enable_qq = enable_q;
      enable_q = bist_en;
    end
    access_q = access;
  end

endmodule
