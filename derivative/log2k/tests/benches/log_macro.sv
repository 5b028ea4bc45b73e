// The log macro on the project's model, with the port select, masks and write-through of
// sram_model. Clock-to-DOUT is longer than the period, so a read's word reaches A_DOUT only
// after the next clock edge, and its complement stands there until then. A register that
// loads one edge after the read therefore takes a wrong word.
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

  logic [63:0] dout;
  logic [63:0] pending;
  logic settling;
  string path;
  int seen_serial;
  logic column_stuck;
  int column_bit;
  logic column_value;

  initial begin
    path = $sformatf("%m");
    seen_serial = -1;
    column_stuck = 1'b0;
    settling = 1'b0;
    sram_fault::models++;
    log_store::models++;
  end

  // port select
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [10:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // a column stuck in every word (sram_fault), or one cell (log_store)
  function automatic logic [63:0] cells(int index, logic [63:0] word);
    if (column_stuck)
      word[column_bit] = column_value;
    if (index == log_store::stuck_address)
      word[log_store::stuck_bit] = log_store::stuck_value;
    return word;
  endfunction

  always @(posedge clock) begin
    logic [63:0] word;

    if (seen_serial != sram_fault::serial) begin
      seen_serial = sram_fault::serial;
      column_stuck = sram_fault::holds(path);
      column_bit = sram_fault::bit_index;
      column_value = sram_fault::value;
      if (column_stuck && (column_bit < 0 || column_bit > 63))
        $error("%s: stuck bit %0d outside the word", path, column_bit);
    end

    if (A_DLY !== 1'b1)
      $error("%s: A_DLY is %b, the datasheet asks for 1", path, A_DLY);

    if ($isunknown({A_BIST_EN, enable})) begin
      $error("%s: unknown A_BIST_EN or memory enable at a clock edge", path);
    end else if (enable && $isunknown({write, read, address})) begin
      $error("%s: unknown read or write enable or address in an access", path);
    end else if (enable && write) begin
      word = log_store::words[address];
      word = cells(int'(address), (word & ~mask) | (data & mask));
      log_store::words[address] = word;
      if (read) begin
        dout <= ~word;
        pending <= word;
        settling <= 1'b1;
      end else if (settling) begin
        dout <= pending;
        settling <= 1'b0;
      end
    end else if (enable && read) begin
      word = log_store::words[address];
      dout <= ~word;
      pending <= word;
      settling <= 1'b1;
    end else if (settling) begin
      dout <= pending;
      settling <= 1'b0;
    end
  end

  assign A_DOUT = dout;

endmodule
