module event_cdc (
  input scan_en,
  input wr_clk,
  input wr_rst_n,
  input wr_valid,
  input [48:0] wr_data,
  output logic wr_full,
  input rd_clk,
  input rd_rst_n,
  output logic rd_valid,
  output logic [48:0] rd_data,
  input rd_ready
);

  // the eight words, each a register of its own in its generate block
  logic [7:0][48:0] storage;

  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_sync;
  logic [3:0] rd_gray_sync;

  // pointer crossings
  sync_bit #(.WIDTH(4)) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_sync)
  );

  sync_bit #(.WIDTH(4)) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_sync)
  );

  // write side
  // wr_open keeps the FIFO full until the first edge after reset release, so
  // no word is taken while the write side is in reset.
  logic wr_open;
  logic write;
  logic [3:0] wr_bin_next;

  assign wr_full = !wr_open || (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
  assign write = wr_valid && !wr_full;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_open <= 1'b0;
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      wr_open <= 1'b1;
      if (write) begin
        wr_bin <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  // words, one clock gate each
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic entry_clk;
    logic [48:0] word_q;

    clock_gate u_clock_gate (
      .clk(wr_clk),
      .enable(write && wr_bin[2:0] == 3'(entry)),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= wr_data;
    end

    assign storage[entry] = word_q;
  end

  // read side
  logic read;
  logic [3:0] rd_bin_next;

  // An entry is read straight from the write clock's flops. It was written at
  // least two read clock edges before its pointer arrived, and it does not
  // change until the read pointer has passed it and crossed back.
  assign rd_valid = (rd_gray != wr_gray_sync);
  always_comb begin
    rd_data = '0;
    for (int entry = 0; entry < 8; entry++) begin
      if (rd_bin[2:0] == 3'(entry)) rd_data = storage[entry];
    end
  end
  assign read = rd_valid && rd_ready;
  assign rd_bin_next = rd_bin + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (read) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
