// the self-test window of the stuck model that stands in a copy of the netlist
bind sram_model bist_window_probe u_bist_window (
  .clk(A_CLK),
  .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN)
);
