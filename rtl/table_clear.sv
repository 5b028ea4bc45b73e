module table_clear (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_rst_n,
  input  logic       start_full,
  output logic       clear_active,
  output logic       clear_write,
  output logic       clear_bounds,
  output logic [7:0] clear_index
);

  // a full clear, bounds included, is owed after rst_n and while MBIST runs. the flag is
  // under the configuration reset, so the core reset held during MBIST keeps it, and
  // start_full wins over the end of a pass that MBIST interrupts.
  logic full_pending;
  logic last_write;

  assign last_write = clear_write && clear_index == 8'hFF;

  always_ff @(posedge clk or negedge cfg_rst_n)
    if (!cfg_rst_n)
      full_pending <= 1'b1;
    else if (start_full)
      full_pending <= 1'b1;
    else if (last_write)
      full_pending <= 1'b0;

  // writes start one cycle after the core reset ends, so no table is touched while the
  // core is in reset and the macros may be in BIST mode
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_write <= 1'b0;
      clear_index <= 8'd0;
    end else begin
      clear_active <= clear_active && !last_write;
      clear_write <= clear_active && !last_write;
      if (clear_write)
        clear_index <= clear_index + 8'd1;
    end

  assign clear_bounds = clear_active && full_pending;

endmodule
