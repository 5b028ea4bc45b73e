// The clear's end and reg_block's access state, counted in core cycles. A value sampled at an edge is
// the one of the cycle before it, so both counts name the cycle that ends at that edge.
module clear_probe;

  int count = 0;
  logic clearing = 1'b0;

  initial
    cases_tb.rtl_probes++;

  always @(posedge cases_tb.clk) begin
    count++;
    if (cases_tb.dut.u_core.u_table_clear.clear_active === 1'b1) begin
      clearing = 1'b1;
    end else if (clearing) begin
      clearing = 1'b0;
      cases_tb.clear_end_edge = count;
    end
    if (cases_tb.dut.u_core.u_reg_block.state_q === cases_tb.dut.u_core.u_reg_block.ACCESS)
      cases_tb.access_edge = count;
  end

endmodule

bind cases_tb clear_probe u_clear_probe ();
