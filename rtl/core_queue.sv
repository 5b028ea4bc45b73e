module core_queue #(
  parameter int WINDOW = 3
) (
  input clk,
  input rst_n,
  input scan_en,
  input wr_valid,
  input [47:0] wr_entry,
  output logic full,
  output logic [8:0] level,
  output logic fill_valid,
  output logic [47:0] fill_entry,
  output logic hidden,
  input pop,
  input clear_active,
  input bist_en,
  input bist_req,
  input bist_write,
  input [7:0] bist_addr,
  input bist_pattern,
  input bist_check,
  input bist_expect,
  input bist_clear,
  output logic bist_fail
);

  localparam int CREDIT_BITS = $clog2(WINDOW + 1);

  logic [7:0] wr_ptr;
  logic [7:0] rd_ptr;
  logic [8:0] count;
  logic [CREDIT_BITS-1:0] credits;
  logic read_issued;

  // port arbitration
  // The demux write register drives the macro directly, so a write always
  // wins and a refill read waits for a free cycle.
  logic write;
  logic read;

  assign write = wr_valid && !clear_active;
  assign read = !wr_valid && !clear_active && (credits != '0) && (count != 9'd0);

  sram_256x48 u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .req(write || read),
    .write(write),
    .addr(write ? wr_ptr : rd_ptr),
    .wdata(wr_entry),
    .rdata(fill_entry),
    .bist_en(bist_en),
    .bist_req(bist_req),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // pointers and level
  // each gate is also open while the reset is low, so that a simulation that starts in reset still
  // clocks the reset into these registers
  logic write_clk;
  logic read_clk;
  logic count_clk;

  clock_gate u_write_clock_gate (
    .clk(clk),
    .enable(!rst_n || write),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  clock_gate u_read_clock_gate (
    .clk(clk),
    .enable(!rst_n || read),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  clock_gate u_count_clock_gate (
    .clk(clk),
    .enable(!rst_n || write || read),
    .test_enable(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
    end else begin
      wr_ptr <= wr_ptr + 8'd1;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= '0;
    end else begin
      rd_ptr <= rd_ptr + 8'd1;
    end
  end

  // a write and a read never fall in the same cycle
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (write) begin
      count <= count + 9'd1;
    end else begin
      count <= count - 9'd1;
    end
  end

  // window credits and read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(WINDOW);
      read_issued <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      credits <= credits - CREDIT_BITS'(read) + CREDIT_BITS'(pop);
      read_issued <= read;
      fill_valid <= read_issued;
    end
  end

  // The write held in the demux register counts towards full, because the
  // demux decides its next write before that one reaches the macro.
  assign full = (count == 9'd256) || ((count == 9'd255) && wr_valid);
  assign level = count;
  assign hidden = wr_valid || (count != 9'd0) || read_issued || fill_valid;

endmodule
