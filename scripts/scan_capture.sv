`timescale 1ns / 1ps

module scan_capture;

  localparam int CHAINS = 4;
  localparam int MAX_CYCLES = 4096;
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

  logic [3:0] load [MAX_CYCLES];
  logic [3:0] following [MAX_CYCLES];
  int cycles;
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
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES)
      $fatal(1, "no usable +cycles");
    if (!$value$plusargs("load=%s", path))
      $fatal(1, "no +load");
    $readmemb(path, load);
    if (!$value$plusargs("next=%s", path))
      $fatal(1, "no +next");
    $readmemb(path, following);
    if (!$value$plusargs("unload=%s", path))
      $fatal(1, "no +unload");
    unload_file = $fopen(path, "w");

    // load, one capture cycle, then the next pattern shifts the captured bits out and itself follows them
    for (int n = 0; n < cycles; n++)
      tester_cycle(load[n], 1'b1, 1'b0);
    tester_cycle(4'h0, 1'b0, 1'b0);
    for (int n = 0; n < cycles; n++)
      tester_cycle(following[n], 1'b1, 1'b1);
    for (int n = 0; n < cycles; n++)
      tester_cycle(4'h0, 1'b1, 1'b1);

    $fclose(unload_file);
    $display("scan capture at %0.0f ns: %0d load cycles, 1 capture cycle, %0d unload cycles", PERIOD, cycles, 2 * cycles);
    $finish;
  end

endmodule
