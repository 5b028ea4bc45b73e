// Two-stage synchronizer whose first stage resolves a change that arrived
// since the last edge at once (early, at the output one edge later), as usual,
// or one edge late, drawn at random. A change held back once resolves at the
// next edge. The whole word moves together, so a Gray pointer only shows
// values that it really held.
module sync_bit #(
  parameter WIDTH = 1
) (
  input clk,
  input rst_n,
  input [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  logic held_q;
  int state;

  initial begin
    string path;
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    path = $sformatf("%m");
    state = seed;
    for (int i = 0; i < path.len(); i++)
      state = state * 31 + path[i];
    sync_resolution::models++;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
      held_q <= 1'b0;
    end else if (d != stage1_q && !held_q) begin
      case (2'($random(state)))
        2'd0: begin
          stage1_q <= d;
          stage2_q <= d;
          sync_resolution::early++;
        end
        2'd1: begin
          stage2_q <= stage1_q;
          held_q <= 1'b1;
          sync_resolution::late++;
        end
        default: begin
          stage1_q <= d;
          stage2_q <= stage1_q;
        end
      endcase
    end else begin
      stage1_q <= d;
      stage2_q <= stage1_q;
      held_q <= 1'b0;
    end
  end

  assign q = stage2_q;

endmodule
