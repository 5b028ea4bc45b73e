module head_window #(
  parameter int WINDOW = 3
) (
  input clk,
  input rst_n,
  input scan_en,
  input fill_valid,
  input [47:0] fill_entry,
  input pop,
  output logic head_valid,
  output logic [47:0] head_entry
);

  localparam int COUNT_BITS = $clog2(WINDOW + 1);

  // The head stays in slot 0 and the window shifts on a pop, so the select
  // compares flops with no read mux in front of them.
  logic [WINDOW-1:0][47:0] slot;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] fill_index;

  assign fill_index = count - COUNT_BITS'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(fill_valid) - COUNT_BITS'(pop);

      // credits in the queue keep the window from overflowing
      assert (!(fill_valid && !pop && (count == COUNT_BITS'(WINDOW))));
      assert (!(pop && (count == '0)));
    end
  end

  // slots, one clock gate each
  for (genvar i = 0; i < WINDOW; i++) begin : g_slot
    logic fill;
    logic load;
    logic [47:0] next;
    logic slot_clk;
    logic [47:0] slot_q;

    assign fill = fill_valid && (fill_index == COUNT_BITS'(i));

    if (i < WINDOW - 1) begin : g_shift
      assign load = fill || pop;
      assign next = fill ? fill_entry : slot[i + 1];
    end else begin : g_last
      assign load = fill;
      assign next = fill_entry;
    end

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gclk(slot_clk)
    );

    // each slot is a register of its own in its generate block
    always_ff @(posedge slot_clk) begin
      slot_q <= next;
    end

    assign slot[i] = slot_q;
  end

  assign head_valid = (count != '0);
  assign head_entry = slot[0];

endmodule
