// The kit's three macros on the project's model. Given after the kit's own
// models, these definitions are the ones that the simulator keeps.

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [47:0] A_DIN,
  input A_DLY,
  output [47:0] A_DOUT,
  input [47:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [47:0] A_BIST_DIN,
  input [47:0] A_BIST_BM
);

  sram_model #(.ADDR_BITS(8), .DATA_BITS(48)) u_model (.*);

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [63:0] A_DIN,
  input A_DLY,
  output [63:0] A_DOUT,
  input [63:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM
);

  sram_model #(.ADDR_BITS(8), .DATA_BITS(64)) u_model (.*);

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [5:0] A_ADDR,
  input [63:0] A_DIN,
  input A_DLY,
  output [63:0] A_DOUT,
  input [63:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [5:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM
);

  sram_model #(.ADDR_BITS(6), .DATA_BITS(64)) u_model (.*);

endmodule
