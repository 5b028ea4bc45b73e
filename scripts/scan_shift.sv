`timescale 1ns / 1ps

module scan_shift;

  localparam int CHAINS = 4;
  localparam int EXTRA = 200;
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

  int length [CHAINS];
  logic invert [CHAINS];
  logic pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int cycles;
  int failed;
  logic [31:0] lfsr [CHAINS];

  // shift mode: every register on clk through the test clock muxes, resets released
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
  end

  initial begin
    failed = 0;
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      length[c] = -1;
      invert[c] = 1'b0;
      if ($value$plusargs($sformatf("length%0d=%%d", c), value))
        length[c] = value;
      if ($value$plusargs($sformatf("invert%0d=%%d", c), value))
        invert[c] = value[0];
      if (length[c] > cycles)
        cycles = length[c];
      compared[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
      lfsr[c] = 32'h1234_5678 ^ (32'h0101_0101 << c);
    end
    cycles += EXTRA;

    // each tester cycle: new scan_in after the rising edge, scan_out strobed just before the next one
    for (int n = 0; n < cycles; n++) begin
      #(PERIOD / 8.0);
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        pattern[c].push_back(lfsr[c][0]);
        scan_in[c] = lfsr[c][0];
      end
      #(PERIOD * 3.0 / 8.0);
      clk = 1'b0;
      #(PERIOD / 2.0 - 1.0);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] >= 0 && n >= length[c]) begin
          compared[c]++;
          if (scan_out[c] !== (pattern[c][n - length[c]] ^ invert[c])) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0)
              first_mismatch[c] = n;
          end
        end
      end
      #1.0;
      clk = 1'b1;
    end

    $display("");
    $display("scan shift at %0.0f ns, %0d cycles", PERIOD, cycles);
    $display("%6s %8s %9s %11s %15s %8s", "chain", "length", "compared", "mismatches", "first_mismatch", "result");
    for (int c = 0; c < CHAINS; c++) begin
      logic pass;
      pass = length[c] >= 0 && compared[c] >= EXTRA && mismatches[c] == 0;
      $display("%6d %8d %9d %11d %15d %8s", c, length[c], compared[c], mismatches[c], first_mismatch[c], pass ? "pass" : "FAIL");
      if (!pass)
        failed++;
    end
    if (failed == 0) begin
      $display("scan_shift PASS");
    end else begin
      $error("%0d chains fail to shift", failed);
      $display("scan_shift FAIL");
    end
    $finish;
  end

endmodule
