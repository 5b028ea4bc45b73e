`timescale 1ns / 1ps

module scan_capture_reference;

  localparam int MAX_REGISTERS = 16384;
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

  logic state [MAX_REGISTERS];
  logic captured [MAX_REGISTERS];
  logic load;
  logic save;
  int registers;
  int file;
  string path;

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
    clk = 1'b0;
    load = 1'b0;
    save = 1'b0;
  end

  // the last shift edge with the clock gates open, the loaded state put in after it, then the capture cycle
  initial begin
    if (!$value$plusargs("registers=%d", registers) || registers > MAX_REGISTERS)
      $fatal(1, "no usable +registers");
    if (!$value$plusargs("state=%s", path))
      $fatal(1, "no +state");
    $readmemb(path, state);
    #(PERIOD / 2.0);
    clk = 1'b1;
    #1.0;
    load = 1'b1;
    #(PERIOD / 8.0 - 1.0);
    scan_en = 1'b0;
    #(PERIOD * 3.0 / 8.0);
    clk = 1'b0;
    #(PERIOD / 2.0);
    clk = 1'b1;
    #1.0;
    save = 1'b1;
    #1.0;

    if (!$value$plusargs("captured=%s", path))
      $fatal(1, "no +captured");
    file = $fopen(path, "w");
    for (int i = 0; i < registers; i++)
      $fdisplay(file, "%b", captured[i]);
    $fclose(file);
    $display("reference capture of %0d registers", registers);
    $finish;
  end

endmodule

// a register of the synthesized netlist whose state the bench can set and read
module scan_capture_flop #(parameter int INDEX = 0) (
  output reg Q,
  input CLK,
  input D,
  input RESET_B
);

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;

  always @(posedge scan_capture_reference.load)
    Q = scan_capture_reference.state[INDEX];

  always @(posedge scan_capture_reference.save)
    scan_capture_reference.captured[INDEX] = Q;

endmodule
