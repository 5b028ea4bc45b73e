`timescale 1ns / 1ps

// the log's macro with the slow corner's read: A_DOUT keeps its word for 3.3 ns after the read edge and is
// wrong until 9.05 ns, so a DOUT register that loads one edge after the read takes a wrong word.
// +stuck_address, +stuck_bit and +stuck_value hold one cell at a value
module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [10:0] A_ADDR,
  input [63:0] A_DIN,
  input A_DLY,
  output [63:0] A_DOUT,
  input [63:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [10:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM
);

  localparam real HOLD_NS = 3.3;
  localparam real ACCESS_NS = 9.05;

  logic [63:0] memory [2048];
  logic [63:0] dout;
  int stuck_address;
  int stuck_bit;
  int stuck_value;

  // words start far from zero, so that the clear is seen
  initial begin
    stuck_address = -1;
    stuck_bit = 0;
    stuck_value = 0;
    if ($value$plusargs("stuck_address=%d", stuck_address))
      ;
    if ($value$plusargs("stuck_bit=%d", stuck_bit))
      ;
    if ($value$plusargs("stuck_value=%d", stuck_value))
      ;
    for (int address = 0; address < 2048; address++)
      memory[address] = {32'hA5C3_0000 | 32'(address), 32'h5A3C_0000 | 32'(address)};
    dout = '0;
  end

  // port select
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [10:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  function automatic logic [63:0] cells(logic [10:0] at, logic [63:0] word);
    if (int'(at) == stuck_address)
      word[stuck_bit] = stuck_value[0];
    return word;
  endfunction

  task automatic deliver(logic [63:0] word);
    #(HOLD_NS);
    dout = ~word;
    #(ACCESS_NS - HOLD_NS);
    dout = word;
  endtask

  always @(posedge clock) begin
    if (A_DLY !== 1'b1)
      $error("log macro: A_DLY is %b", A_DLY);
    if (enable && write) begin
      memory[address] <= cells(address, (memory[address] & ~mask) | (data & mask));
    end else if (enable && read) begin
      fork
        deliver(memory[address]);
      join_none
    end
  end

  assign A_DOUT = dout;

endmodule
