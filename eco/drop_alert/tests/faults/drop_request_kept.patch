deliberate test bug: drop_request_q has no reset, so a drop request taken at the edge before a reset reaches trig_out[7] after it

--- a/eco/drop_alert/rtl.patch
+++ b/eco/drop_alert/rtl.patch
@@ -84,7 +84,7 @@
    input  logic        trig_phase,
    input  logic        slot_valid_s2,
    input  logic [5:0]  slot_s2,
-@@ -203,13 +204,18 @@
+@@ -203,15 +204,21 @@
    logic       pseudo_valid_s6;
    logic [7:0] trigger_request;
  
@@ -94,13 +94,16 @@
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        pseudo_valid_s6 <= 1'b0;
-+      drop_request_q <= 1'b0;
        trigger_request <= 8'd0;
      end else begin
        pseudo_valid_s6 <= pseudo_valid_s5;
 -      trigger_request <= trigger_fire_s5 ? 8'd1 << trigger_pin_s5 : 8'd0;
-+      drop_request_q <= drop_request;
 +      trigger_request <= (trigger_fire_s5 ? 8'd1 << trigger_pin_s5 : 8'd0) | {drop_request_q, 7'd0};
      end
  
++  always_ff @(posedge clk)
++    drop_request_q <= drop_request;
++
    // open while the reset is low, so that a simulation that starts in reset still clocks the reset in
+   logic pointer_clk;
+ 
