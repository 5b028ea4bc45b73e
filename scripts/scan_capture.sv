`timescale 1ns / 1ps

module scan_capture;

  localparam int CHAINS = 4;
  localparam int MAX_LINES = 65536;
  localparam real PERIOD = 40.0;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic trace_clk;
  logic [1:0] trace_ctl;
  logic [31:0] trace_data;
  logic ring_clk;
  logic ring_in;
  logic ring_in_frame;
  wire ring_out;
  wire ring_out_frame;
  wire trig_clk;
  wire [7:0] trig_out;

  hinnoya_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .trace_clk(trace_clk),
    .trace_ctl(trace_ctl),
    .trace_data(trace_data),
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_in_frame(ring_in_frame),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .trig_clk(trig_clk),
    .trig_out(trig_out)
  );

  logic [3:0] patterns [MAX_LINES];
  int cycles;
  int count;
  int unload_file;
  string path;

  // one tester cycle: scan inputs change after the rising edge, scan_out is strobed just before the next one
  task automatic tester_cycle(input logic [3:0] bits, input logic enable, input logic strobe);
    #(PERIOD / 8.0);
    scan_in = bits;
    scan_en = enable;
    #(PERIOD * 3.0 / 8.0);
    clk = 1'b0;
    #(PERIOD / 2.0 - 1.0);
    if (strobe)
      $fdisplay(unload_file, "%b", scan_out);
    #1.0;
    clk = 1'b1;
  endtask

  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    scan_in = 4'h0;
    trace_clk = 1'b0;
    ring_clk = 1'b0;
    trace_ctl = 2'b00;
    trace_data = 32'h0;
    ring_in = 1'b0;
    ring_in_frame = 1'b0;
    clk = 1'b1;
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("patterns=%d", count) || count < 1
        || (count + 1) * cycles > MAX_LINES)
      $fatal(1, "no usable +cycles and +patterns");
    if (!$value$plusargs("load=%s", path))
      $fatal(1, "no +load");
    $readmemb(path, patterns);
    if (!$value$plusargs("unload=%s", path))
      $fatal(1, "no +unload");
    unload_file = $fopen(path, "w");

    // each pattern shifts in while the capture before it shifts out, and the unload pattern is flushed after the last
    for (int n = 0; n < cycles; n++)
      tester_cycle(patterns[n], 1'b1, 1'b0);
    for (int pattern = 1; pattern <= count; pattern++) begin
      tester_cycle(4'h0, 1'b0, 1'b0);
      for (int n = 0; n < cycles; n++)
        tester_cycle(patterns[pattern * cycles + n], 1'b1, 1'b1);
    end
    for (int n = 0; n < cycles; n++)
      tester_cycle(4'h0, 1'b1, 1'b1);

    $fclose(unload_file);
    $display("scan capture at %0.0f ns: %0d patterns of %0d load cycles, %0d capture cycles, %0d unload cycles",
             PERIOD, count, cycles, count, (count + 1) * cycles);
    $finish;
  end

endmodule
