deliberate test bug: the CTRL bits are sampled one clk edge after the edge that ends the drop pulse, so a write at that edge already counts for the drop

--- a/eco/drop_alert/rtl.patch
+++ b/eco/drop_alert/rtl.patch
@@ -1,22 +1,36 @@
 --- a/rtl/hinnoya_core.sv
 +++ b/rtl/hinnoya_core.sv
-@@ -353,6 +353,7 @@
+@@ -353,6 +353,8 @@
  
    // bounds, log and trigger pins
    logic trigger_enable;
 +  logic drop_alert;
++  logic drop_late;
    logic hist_valid;
    logic [5:0] hist_slot;
    logic [3:0] hist_response_bin;
-@@ -371,6 +372,7 @@
+@@ -363,6 +365,12 @@
+   logic trigger_tbl_done;
+   logic [63:0] trigger_tbl_rdata;
+ 
++  always_ff @(posedge clk or negedge core_rst_n)
++    if (!core_rst_n)
++      drop_late <= 1'b0;
++    else
++      drop_late <= |drop_pulse;
++
+   trigger_unit u_trigger_unit (
+     .clk(clk),
+     .rst_n(core_rst_n),
+@@ -371,6 +379,7 @@
      .clear_bounds(clear_bounds),
      .clear_index(clear_index),
      .trigger_enable(trigger_enable),
-+    .drop_request(|drop_pulse && drop_alert && trigger_enable),
++    .drop_request(drop_late && drop_alert && trigger_enable),
      .trig_phase(trig_phase),
      .slot_valid_s2(slot_valid_s2),
      .slot_s2(slot_s2),
-@@ -518,6 +520,7 @@
+@@ -518,6 +527,7 @@
      .rdata(ring_rdata),
      .merge_enable(merge_enable),
      .trigger_enable(trigger_enable),
