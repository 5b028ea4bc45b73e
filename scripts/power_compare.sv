`timescale 1ns / 1ps

module power_compare;

  hinnoya_tb bench ();

  // activity of the chip in one window, into a dump named on the command line
  string dump;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("dump=%s", dump)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns))
        $fatal(1, "a dump needs +from_ns and +to_ns");
      #(from_ns);
      $dumpfile(dump);
      $dumpvars(2, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("dumped %0.1f to %0.1f ns", from_ns, to_ns);
      $finish;
    end
  end

`ifdef FIND_WINDOWS
  // windows besides the bench's steady one, found in bins of 256 core cycles
  // the port peak is one message per 20 ns (93.4 a bin) and the merge retires one event every other cycle (128 a bin)
  localparam int BIN = 256;
  localparam int PEAK_MESSAGES = 84;
  localparam int FULL_EVENTS = 115;
  localparam int IDLE_MESSAGES = 5;
  localparam int KINDS = 2;
  localparam int FEWEST_BINS = 2;
  localparam int MOST_DRAIN_BINS = 8;

  string kind_names [KINDS] = '{"port", "drain"};
  int messages;
  int events;
  int cycle;
  real bin_start;
  real stretch_start [KINDS];
  int stretch_bins [KINDS];
  real best_start [KINDS];
  int best_bins [KINDS];

  // the merge output register keeps its name in the netlist, flattened into one escaped name
  wire merge_valid;
  wire merge_pseudo;
`ifdef NETLIST
  assign merge_valid = bench.dut.\u_core.u_merge.ev_valid ;
  assign merge_pseudo = bench.dut.\u_core.u_merge.ev_pseudo ;
`else
  assign merge_valid = bench.dut.u_core.u_merge.ev_valid;
  assign merge_pseudo = bench.dut.u_core.u_merge.ev_pseudo;
`endif

  initial begin
    messages = 0;
    events = 0;
    cycle = 0;
    bin_start = 0.0;
    for (int k = 0; k < KINDS; k++) begin
      stretch_bins[k] = 0;
      best_bins[k] = 0;
    end
  end

  always @(posedge bench.trace_clk) begin
    if (bench.trace_ctl == 2'b01)
      messages++;
  end

  always @(posedge bench.clk) begin
    logic member [KINDS];
    if (merge_valid && !merge_pseudo)
      events++;
    cycle++;
    if (cycle == BIN) begin
      member[0] = messages >= PEAK_MESSAGES;
      member[1] = messages <= IDLE_MESSAGES && events >= FULL_EVENTS;
      for (int k = 0; k < KINDS; k++) begin
        if (!member[k]) begin
          stretch_bins[k] = 0;
        end else begin
          if (stretch_bins[k] == 0)
            stretch_start[k] = bin_start;
          stretch_bins[k]++;
          if (stretch_bins[k] > best_bins[k]) begin
            best_bins[k] = stretch_bins[k];
            best_start[k] = stretch_start[k];
          end
        end
      end
      if ($test$plusargs("bins"))
        $display("bin %0.1f ns: %0d messages, %0d events", bin_start, messages, events);
      messages = 0;
      events = 0;
      cycle = 0;
      bin_start = $realtime;
    end
  end

  // the port stretch is taken whole, whatever the merge does in it, and a drain is cut to its middle bins
  final begin
    for (int k = 0; k < KINDS; k++) begin
      if (best_bins[k] >= FEWEST_BINS) begin
        int skip;
        int taken;
        real length;
        taken = k == 0 || best_bins[k] < MOST_DRAIN_BINS ? best_bins[k] : MOST_DRAIN_BINS;
        skip = (best_bins[k] - taken) / 2;
        length = BIN * bench.clk_period;
        $display("WINDOW %s %0.1f %0.1f", kind_names[k], best_start[k] + skip * length, best_start[k] + (skip + taken) * length);
      end
    end
  end
`endif

endmodule
