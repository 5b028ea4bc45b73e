`timescale 1ns / 1ps

module xprop_reset;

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

  localparam int OUTPUTS = 15;

  real reset_ns;
  real watch_ns;
  real release_time;
  real known_at [OUTPUTS];
  int unknown [OUTPUTS];
  string names [OUTPUTS];
  logic [OUTPUTS-1:0] outputs;
  int misses;

  assign outputs = {trig_out, trig_clk, ring_out, ring_out_frame, scan_out};

  initial begin
    clk = 1'b0;
    forever #3.6495 clk = !clk;
  end

  initial begin
    trace_clk = 1'b0;
    #1.37;
    forever #5.0 trace_clk = !trace_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.11;
    forever #20.0 ring_clk = !ring_clk;
  end

  // functional mode with the ports idle
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    trace_ctl = 2'b00;
    trace_data = 32'h0;
    ring_in = 1'b0;
    ring_in_frame = 1'b0;
  end

  // every output is sampled just before each clk edge after the release
  always @(posedge clk) begin
    if (release_time > 0.0) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(outputs[i]))
          unknown[i]++;
        else if (known_at[i] < 0.0)
          known_at[i] = $realtime - release_time;
      end
    end
  end

  initial begin
    for (int i = 0; i < 8; i++)
      names[14 - i] = $sformatf("trig_out[%0d]", 7 - i);
    names[6] = "trig_clk";
    names[5] = "ring_out";
    names[4] = "ring_out_frame";
    for (int i = 0; i < 4; i++)
      names[3 - i] = $sformatf("scan_out[%0d]", 3 - i);
    for (int i = 0; i < OUTPUTS; i++) begin
      known_at[i] = -1.0;
      unknown[i] = 0;
    end
    release_time = 0.0;

    // rst_n low for its minimum time, then two microseconds covering the clear engine
    reset_ns = 160.0;
    if ($value$plusargs("reset_ns=%f", reset_ns))
      ;
    watch_ns = 2500.0;
    if ($value$plusargs("watch_ns=%f", watch_ns))
      ;
    rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    release_time = $realtime;
    #(watch_ns);

    misses = 0;
    $display("");
    $display("outputs after rst_n was low for %0.1f ns from an unknown state, watched for %0.1f ns", reset_ns, watch_ns);
    $display("%16s %12s %10s %8s", "output", "known_after", "x_samples", "result");
    for (int i = OUTPUTS - 1; i >= 0; i--) begin
      $display("%16s %12s %10d %8s", names[i],
               known_at[i] < 0.0 ? "never" : $sformatf("%0.1f ns", known_at[i]),
               unknown[i], unknown[i] == 0 ? "pass" : "FAIL");
      if (unknown[i] != 0)
        misses++;
    end
    if (misses == 0) begin
      $display("xprop_reset PASS");
    end else begin
      $error("%0d outputs unknown after reset", misses);
      $display("xprop_reset FAIL");
    end
    $finish;
  end

endmodule
