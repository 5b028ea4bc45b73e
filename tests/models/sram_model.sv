// Single-port SRAM with a BIST port, from the macro's pin list and the
// datasheet's operation table. A_BIST_EN selects the port, write-through
// returns the written word, and A_DOUT keeps its word until the next read.
module sram_model #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [ADDR_BITS-1:0] A_ADDR,
  input [DATA_BITS-1:0] A_DIN,
  input A_DLY,
  output [DATA_BITS-1:0] A_DOUT,
  input [DATA_BITS-1:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [ADDR_BITS-1:0] A_BIST_ADDR,
  input [DATA_BITS-1:0] A_BIST_DIN,
  input [DATA_BITS-1:0] A_BIST_BM
);

  logic [DATA_BITS-1:0] memory [2**ADDR_BITS];
  logic [DATA_BITS-1:0] dout;
  string path;
  int seen_serial;
  logic stuck;
  int stuck_bit;
  logic stuck_value;

  initial begin
    path = $sformatf("%m");
    if (path.len() > 8 && path.substr(path.len() - 8, path.len() - 1) == ".u_model")
      path = path.substr(0, path.len() - 9);
    seen_serial = -1;
    stuck = 1'b0;
    stuck_bit = 0;
    stuck_value = 1'b0;
    sram_fault::models++;
  end

  // port select
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDR_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [DATA_BITS-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [DATA_BITS-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // a stuck cell in every word of one column
  function automatic logic [DATA_BITS-1:0] cells(logic [DATA_BITS-1:0] word);
    if (stuck)
      word[stuck_bit] = stuck_value;
    return word;
  endfunction

  always @(posedge clock) begin
    logic [DATA_BITS-1:0] word;

    if (seen_serial != sram_fault::serial) begin
      seen_serial = sram_fault::serial;
      stuck = sram_fault::holds(path);
      stuck_bit = sram_fault::bit_index;
      stuck_value = sram_fault::value;
      if (stuck && (stuck_bit < 0 || stuck_bit >= DATA_BITS))
        $error("%s: stuck bit %0d outside the word", path, stuck_bit);
    end

    if (A_DLY !== 1'b1)
      $error("%s: A_DLY is %b, the datasheet asks for 1", path, A_DLY);

    if ($isunknown({A_BIST_EN, enable})) begin
      $error("%s: unknown A_BIST_EN or memory enable at a clock edge", path);
    end else if (enable && $isunknown({write, read})) begin
      $error("%s: unknown read or write enable in an access", path);
    end else if (enable && write) begin
      word = memory[address];
      word = (word & ~mask) | (data & mask);
      memory[address] <= cells(word);
      if (read)
        dout <= cells(word);
    end else if (enable && read) begin
      dout <= memory[address];
    end
  end

  assign A_DOUT = dout;

endmodule
