// accesses seen at the macro pins, for the log cases
package log_pins;
  typedef struct {
    int edge_index;
    logic write;
    int address;
    logic [63:0] data;
  } access_t;

  // the log's functional accesses, the oldest dropped beyond the limit
  access_t accesses [$];
  int access_limit = 16384;
  int edges = 0;
  int writes = 0;
  int spacing_errors = 0;

  // self-test accesses of the log, and the first and last self-test access of every macro
  int bist_operations = 0;
  int bist_reads = 0;
  bit bist_visited [2048];
  realtime bist_first [string];
  realtime bist_last [string];
  int bist_first_edge [string];
  int bist_last_edge [string];
  int probes = 0;

  function automatic void clear_bist();
    bist_operations = 0;
    bist_reads = 0;
    foreach (bist_visited[i])
      bist_visited[i] = 1'b0;
    bist_first.delete();
    bist_last.delete();
    bist_first_edge.delete();
    bist_last_edge.delete();
  endfunction

  function automatic int bist_addresses();
    int count = 0;
    foreach (bist_visited[i])
      count += bist_visited[i];
    return count;
  endfunction
endpackage

// Every access to the log, functional or self-test, must come at least two edges after the
// previous one. The functional ones are kept with their edge.
module log_access_probe (
  input clk,
  input men,
  input wen,
  input ren,
  input [10:0] addr,
  input [63:0] din,
  input bist_en,
  input bist_men,
  input bist_wen,
  input bist_ren,
  input [10:0] bist_addr
);

  string path;
  int last_access;

  initial begin
    path = $sformatf("%m");
    last_access = -10;
    log_pins::probes++;
  end

  always @(posedge clk) begin
    logic functional;
    logic bist;
    log_pins::access_t access;

    log_pins::edges++;
    functional = bist_en === 1'b0 && men === 1'b1 && (wen === 1'b1 || ren === 1'b1);
    bist = bist_en === 1'b1 && bist_men === 1'b1 && (bist_wen === 1'b1 || bist_ren === 1'b1);

    if (functional || bist) begin
      if (log_pins::edges - last_access < 2) begin
        log_pins::spacing_errors++;
        $error("%s: log accessed at edge %0d, %0d edge after the previous access", path, log_pins::edges,
               log_pins::edges - last_access);
      end
      last_access = log_pins::edges;
    end

    if (functional) begin
      access.edge_index = log_pins::edges;
      access.write = wen === 1'b1;
      access.address = int'(addr);
      access.data = din;
      log_pins::accesses.push_back(access);
      if (access.write)
        log_pins::writes++;
      if (log_pins::accesses.size() > log_pins::access_limit)
        void'(log_pins::accesses.pop_front());
    end

    if (bist) begin
      log_pins::bist_operations++;
      if (bist_wen !== 1'b1)
        log_pins::bist_reads++;
      if (!$isunknown(bist_addr))
        log_pins::bist_visited[bist_addr] = 1'b1;
    end
  end

endmodule

// first and last self-test access of a macro, in time and in its own clock's edges
module bist_window_probe (
  input clk,
  input bist_en,
  input bist_men,
  input bist_wen,
  input bist_ren
);

  string path;
  int count;

  initial begin
    path = $sformatf("%m");
    count = 0;
  end

  always @(posedge clk) begin
    count++;
    if (bist_en === 1'b1 && bist_men === 1'b1 && (bist_wen === 1'b1 || bist_ren === 1'b1)) begin
      if (!log_pins::bist_first.exists(path)) begin
        log_pins::bist_first[path] = $realtime;
        log_pins::bist_first_edge[path] = count;
      end
      log_pins::bist_last[path] = $realtime;
      log_pins::bist_last_edge[path] = count;
    end
  end

endmodule

bind RM_IHPSG13_1P_2048x64_c2_bm_bist log_access_probe u_log_access_probe (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .ren(A_REN),
  .addr(A_ADDR),
  .din(A_DIN),
  .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN),
  .bist_addr(A_BIST_ADDR)
);

bind RM_IHPSG13_1P_2048x64_c2_bm_bist macro_monitor u_monitor (
  .clk(A_CLK),
  .men(A_MEN),
  .wen(A_WEN),
  .ren(A_REN),
  .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN)
);

bind RM_IHPSG13_1P_2048x64_c2_bm_bist bist_window_probe u_bist_window (
  .clk(A_CLK),
  .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist bist_window_probe u_bist_window (
  .clk(A_CLK),
  .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist bist_window_probe u_bist_window (
  .clk(A_CLK),
  .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist bist_window_probe u_bist_window (
  .clk(A_CLK),
  .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN),
  .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN)
);
