`timescale 1ns / 1ps

module memory_enables;

  hinnoya_tb bench ();

  string test;

  initial
    if (!$value$plusargs("test=%s", test))
      test = "workload";

  final begin
    if (enable_log::report($sformatf("the %s run", test)) != 0) begin
      $error("memory enables failed");
      $display("CASE FAIL");
    end else begin
      $display("CASE PASS");
    end
  end

endmodule
