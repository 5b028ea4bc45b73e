module sram_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata,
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

  logic [47:0] dout;

  // the read and write enables fall with the request, because the macro draws clock power with either
  // one high in an idle cycle
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (req),
    .A_WEN       (req && write),
    .A_REN       (req && !write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_req),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (!bist_write),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({48{bist_pattern}}),
    .A_BIST_BM   ({48{1'b1}})
  );

  // clock-to-DOUT leaves no room for logic before this register
  always_ff @(posedge clk)
    rdata <= dout;

  // bist compare and sticky fail
  always_ff @(posedge clk)
    if (bist_clear)
      bist_fail <= 1'b0;
    else if (bist_check && rdata != {48{bist_expect}})
      bist_fail <= 1'b1;

  // a functional request while bist_en is set would be lost
  always_comb
    if (rst_n)
      assert (!(req && bist_en));

endmodule
