// the edge recorder of the base's edge cases on the log
bind RM_IHPSG13_1P_2048x64_c2_bm_bist edge_recorder u_edges (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .ren(A_REN),
  .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN)
);
