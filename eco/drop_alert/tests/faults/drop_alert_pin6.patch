deliberate test bug: the drop request joins the requests of pin 6 instead of pin 7

--- a/eco/drop_alert/rtl.patch
+++ b/eco/drop_alert/rtl.patch
@@ -100,7 +100,7 @@
        pseudo_valid_s6 <= pseudo_valid_s5;
 -      trigger_request <= trigger_fire_s5 ? 8'd1 << trigger_pin_s5 : 8'd0;
 +      drop_request_q <= drop_request;
-+      trigger_request <= (trigger_fire_s5 ? 8'd1 << trigger_pin_s5 : 8'd0) | {drop_request_q, 7'd0};
++      trigger_request <= (trigger_fire_s5 ? 8'd1 << trigger_pin_s5 : 8'd0) | {1'b0, drop_request_q, 6'd0};
      end
  
    // open while the reset is low, so that a simulation that starts in reset still clocks the reset in
