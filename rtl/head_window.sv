module head_window #(
  parameter int WINDOW = 3
) (
  input clk,
  input rst_n,
  input fill_valid,
  input [47:0] fill_entry,
  input pop,
  output logic head_valid,
  output logic [47:0] head_entry
);

  localparam int COUNT_BITS = $clog2(WINDOW + 1);

  // The head stays in slot 0 and the window shifts on a pop, so the select
  // compares flops with no read mux in front of them.
  logic [47:0] slot [WINDOW];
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

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      if (fill_valid && (fill_index == COUNT_BITS'(i))) begin
        slot[i] <= fill_entry;
      end else if (pop && (i < WINDOW - 1)) begin
        slot[i] <= slot[(i < WINDOW - 1) ? i + 1 : i];
      end
    end
  end

  assign head_valid = (count != '0);
  assign head_entry = slot[0];

endmodule
