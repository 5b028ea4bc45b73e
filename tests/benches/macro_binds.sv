bind RM_IHPSG13_1P_256x48_c2_bm_bist macro_monitor u_monitor (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .ren(A_REN),
  .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist macro_monitor u_monitor (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .ren(A_REN),
  .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist macro_monitor u_monitor (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .ren(A_REN),
  .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN)
);
