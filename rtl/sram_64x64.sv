module sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [63:0] dout;
  logic        bist_in_range;
  logic [1:0]  bist_in_range_delay;
  logic        bist_check_gated;

  // the bist bus counts to 255, and addresses above 63 would alias onto words already tested
  assign bist_in_range = bist_addr[7:6] == 2'b00;

  // the read and write enables fall with the request, because the macro draws clock power with either
  // one high in an idle cycle
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (req),
    .A_WEN       (req && write),
    .A_REN       (req && !write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_req && bist_in_range),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (!bist_write),
    .A_BIST_ADDR (bist_addr[5:0]),
    .A_BIST_DIN  ({64{bist_pattern}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // clock-to-DOUT leaves no room for logic before this register
  always_ff @(posedge clk)
    rdata <= dout;

  // the check comes two cycles after its read, so it is gated by the address of that read
  always_ff @(posedge clk)
    bist_in_range_delay <= {bist_in_range_delay[0], bist_in_range};

  assign bist_check_gated = bist_check && bist_in_range_delay[1];

  // bist compare and sticky fail
  always_ff @(posedge clk)
    if (bist_clear)
      bist_fail <= 1'b0;
    else if (bist_check_gated && rdata != {64{bist_expect}})
      bist_fail <= 1'b1;

  // a functional request while bist_en is set would be lost
  always_comb
    if (rst_n)
      assert (!(req && bist_en));

endmodule
