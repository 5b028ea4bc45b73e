// the stuck macro that stands in a copy of the netlist under the model's own name
bind sram_model macro_monitor u_monitor (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .ren(A_REN),
  .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN)
);
