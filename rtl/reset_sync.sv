module reset_sync (
  input clk,
  input rst_n,
  input test_mode,
  output rst_sync_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // scan bypass, one cell so that the reset cannot glitch
  clock_mux u_bypass (
    .clk0(stage2_q),
    .clk1(rst_n),
    .select(test_mode),
    .clk_out(rst_sync_n)
  );

endmodule
