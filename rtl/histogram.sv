module histogram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_write,
  input  logic [7:0]  clear_index,
  input  logic        hist_valid,
  input  logic [5:0]  hist_slot,
  input  logic [3:0]  hist_response_bin,
  input  logic [3:0]  hist_jitter_bin,
  input  logic        hist_pseudo_valid,
  input  logic [2:0]  pseudo_id,
  input  logic [7:0]  pseudo_index,
  input  logic        pseudo_write,
  input  logic [63:0] pseudo_wdata,
  output logic        tbl_done,
  output logic [63:0] tbl_rdata,
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  localparam logic [2:0] TABLE_RESPONSE = 3'd2;
  localparam logic [2:0] TABLE_JITTER   = 3'd3;

  function automatic logic [63:0] counted(input logic [63:0] word, input logic [1:0] lane);
    logic [15:0] count;
    counted = word;
    count = word[16 * lane +: 16];
    for (int l = 0; l < 4; l++)
      if (count != 16'hFFFF && lane == 2'(l))
        counted[16 * l +: 16] = count + 16'd1;
  endfunction

  // reads issued at edge 5
  logic       access_response;
  logic       access_jitter;
  logic [7:0] read_response_address;
  logic [7:0] read_jitter_address;

  assign access_response = hist_pseudo_valid && pseudo_id == TABLE_RESPONSE;
  assign access_jitter = hist_pseudo_valid && pseudo_id == TABLE_JITTER;
  assign read_response_address = hist_valid ? {hist_slot, hist_response_bin[3:2]} : pseudo_index;
  assign read_jitter_address = hist_valid ? {hist_slot, hist_jitter_bin[3:2]} : pseudo_index;

  // stages 6 and 7
  logic       count_s6;
  logic       count_s7;
  logic       access_response_s6;
  logic       access_response_s7;
  logic       access_jitter_s6;
  logic       access_jitter_s7;
  logic [7:0] response_address_s6;
  logic [7:0] response_address_s7;
  logic [7:0] jitter_address_s6;
  logic [7:0] jitter_address_s7;
  logic [1:0] response_lane_s6;
  logic [1:0] response_lane_s7;
  logic [1:0] jitter_lane_s6;
  logic [1:0] jitter_lane_s7;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count_s6 <= 1'b0;
      count_s7 <= 1'b0;
      access_response_s6 <= 1'b0;
      access_response_s7 <= 1'b0;
      access_jitter_s6 <= 1'b0;
      access_jitter_s7 <= 1'b0;
    end else begin
      count_s6 <= hist_valid;
      count_s7 <= count_s6;
      access_response_s6 <= access_response;
      access_response_s7 <= access_response_s6;
      access_jitter_s6 <= access_jitter;
      access_jitter_s7 <= access_jitter_s6;
    end

  always_ff @(posedge clk) begin
    response_address_s6 <= read_response_address;
    response_address_s7 <= response_address_s6;
    jitter_address_s6 <= read_jitter_address;
    jitter_address_s7 <= jitter_address_s6;
    response_lane_s6 <= hist_response_bin[1:0];
    response_lane_s7 <= response_lane_s6;
    jitter_lane_s6 <= hist_jitter_bin[1:0];
    jitter_lane_s7 <= jitter_lane_s6;
  end

  // tables
  logic        write_response_strobe;
  logic        write_jitter_strobe;
  logic [7:0]  write_response_address;
  logic [7:0]  write_jitter_address;
  logic [63:0] write_response_data;
  logic [63:0] write_jitter_data;
  logic [63:0] response_rdata;
  logic [63:0] jitter_rdata;

  sram_256x64 u_response (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          (clear_write || write_response_strobe || hist_valid || access_response && !pseudo_write),
    .write        (clear_write || write_response_strobe),
    .addr         (clear_write ? clear_index : write_response_strobe ? write_response_address : read_response_address),
    .wdata        (clear_write ? 64'd0 : write_response_data),
    .rdata        (response_rdata),
    .bist_en      (bist_en),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  sram_256x64 u_jitter (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          (clear_write || write_jitter_strobe || hist_valid || access_jitter && !pseudo_write),
    .write        (clear_write || write_jitter_strobe),
    .addr         (clear_write ? clear_index : write_jitter_strobe ? write_jitter_address : read_jitter_address),
    .wdata        (clear_write ? 64'd0 : write_jitter_data),
    .rdata        (jitter_rdata),
    .bist_en      (bist_en),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // words are read at edge 5 and written at edge 8. with slots two cycles apart only the
  // previous slot writes after this read, because the one before it wrote at edge 4 of this
  // slot, so a one-deep bypass of the last write to each table is enough. the match is
  // registered at edge 6, when the previous write is already known.
  logic        bypass_response_valid;
  logic        bypass_jitter_valid;
  logic        bypass_response_hit;
  logic        bypass_jitter_hit;
  logic [63:0] response_word;
  logic [63:0] jitter_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bypass_response_hit <= 1'b0;
      bypass_jitter_hit <= 1'b0;
    end else begin
      bypass_response_hit <= bypass_response_valid && write_response_address == response_address_s6;
      bypass_jitter_hit <= bypass_jitter_valid && write_jitter_address == jitter_address_s6;
    end

  assign response_word = bypass_response_hit ? write_response_data : response_rdata;
  assign jitter_word = bypass_jitter_hit ? write_jitter_data : jitter_rdata;

  // increment or table access
  logic        update_response;
  logic        update_jitter;
  logic [63:0] next_response;
  logic [63:0] next_jitter;

  assign update_response = count_s7 || access_response_s7 && pseudo_write;
  assign update_jitter = count_s7 || access_jitter_s7 && pseudo_write;
  assign next_response = count_s7 ? counted(response_word, response_lane_s7) : pseudo_wdata;
  assign next_jitter = count_s7 ? counted(jitter_word, jitter_lane_s7) : pseudo_wdata;

  // stage 8
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_response_strobe <= 1'b0;
      write_jitter_strobe <= 1'b0;
      bypass_response_valid <= 1'b0;
      bypass_jitter_valid <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      write_response_strobe <= update_response;
      write_jitter_strobe <= update_jitter;
      bypass_response_valid <= !clear_write && (bypass_response_valid || update_response);
      bypass_jitter_valid <= !clear_write && (bypass_jitter_valid || update_jitter);
      tbl_done <= access_response_s7 || access_jitter_s7;
    end

  // written words and table answer
  logic answer;
  logic response_clk;
  logic response_data_clk;
  logic jitter_clk;
  logic jitter_data_clk;
  logic answer_clk;

  assign answer = access_response_s7 || access_jitter_s7;

  clock_gate u_response_clock_gate (
    .clk          (clk),
    .enable       (update_response),
    .test_enable  (scan_en),
    .gclk         (response_clk)
  );

  clock_gate u_response_data_clock_gate (
    .clk          (clk),
    .enable       (update_response),
    .test_enable  (scan_en),
    .gclk         (response_data_clk)
  );

  clock_gate u_jitter_clock_gate (
    .clk          (clk),
    .enable       (update_jitter),
    .test_enable  (scan_en),
    .gclk         (jitter_clk)
  );

  clock_gate u_jitter_data_clock_gate (
    .clk          (clk),
    .enable       (update_jitter),
    .test_enable  (scan_en),
    .gclk         (jitter_data_clk)
  );

  clock_gate u_answer_clock_gate (
    .clk          (clk),
    .enable       (answer),
    .test_enable  (scan_en),
    .gclk         (answer_clk)
  );

  always_ff @(posedge response_clk)
    write_response_address <= response_address_s7;

  always_ff @(posedge response_data_clk)
    write_response_data <= next_response;

  always_ff @(posedge jitter_clk)
    write_jitter_address <= jitter_address_s7;

  always_ff @(posedge jitter_data_clk)
    write_jitter_data <= next_jitter;

  always_ff @(posedge answer_clk)
    if (access_response_s7)
      tbl_rdata <= pseudo_write ? pseudo_wdata : response_word;
    else
      tbl_rdata <= pseudo_write ? pseudo_wdata : jitter_word;

  // a count read must never meet a table write on the single port
  assert property (@(posedge clk) hist_valid |-> !write_response_strobe && !write_jitter_strobe && !clear_write);

endmodule
