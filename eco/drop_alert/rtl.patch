--- a/rtl/hinnoya_core.sv
+++ b/rtl/hinnoya_core.sv
@@ -353,6 +353,7 @@
 
   // bounds, log and trigger pins
   logic trigger_enable;
+  logic drop_alert;
   logic hist_valid;
   logic [5:0] hist_slot;
   logic [3:0] hist_response_bin;
@@ -371,6 +372,7 @@
     .clear_bounds(clear_bounds),
     .clear_index(clear_index),
     .trigger_enable(trigger_enable),
+    .drop_request(|drop_pulse && drop_alert && trigger_enable),
     .trig_phase(trig_phase),
     .slot_valid_s2(slot_valid_s2),
     .slot_s2(slot_s2),
@@ -518,6 +520,7 @@
     .rdata(ring_rdata),
     .merge_enable(merge_enable),
     .trigger_enable(trigger_enable),
+    .drop_alert(drop_alert),
     .core_reset(core_reset),
     .trace_reset(trace_reset),
     .holdoff(holdoff),
--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -15,6 +15,7 @@
 
   output merge_enable,
   output trigger_enable,
+  output drop_alert,
   output core_reset,
   output trace_reset,
   output [31:0] holdoff,
@@ -262,6 +263,7 @@
   // configuration registers
   logic merge_enable_q;
   logic trigger_enable_q;
+  logic drop_alert_q;
   logic core_reset_q;
   logic trace_reset_q;
   logic [31:0] holdoff_q;
@@ -272,6 +274,7 @@
     if (!cfg_rst_n) begin
       merge_enable_q <= 1'b1;
       trigger_enable_q <= 1'b1;
+      drop_alert_q <= 1'b0;
       core_reset_q <= 1'b0;
       trace_reset_q <= 1'b0;
       mbist_start_q <= 1'b0;
@@ -281,6 +284,7 @@
       if (write_access && cmd_addr_q == ADDR_CTRL) begin
         merge_enable_q <= cmd_wdata_q[0];
         trigger_enable_q <= cmd_wdata_q[1];
+        drop_alert_q <= cmd_wdata_q[2];
         core_reset_q <= cmd_wdata_q[8];
         trace_reset_q <= cmd_wdata_q[9];
       end
@@ -324,13 +328,14 @@
 
   assign merge_enable = merge_enable_q;
   assign trigger_enable = trigger_enable_q;
+  assign drop_alert = drop_alert_q;
   assign core_reset = core_reset_q;
   assign trace_reset = trace_reset_q;
   assign holdoff = holdoff_q;
   assign quiet_limit = quiet_limit_q;
   assign mbist_start = mbist_start_q;
 
-  assign ctrl_value = {22'd0, trace_reset_q, core_reset_q, 6'd0, trigger_enable_q, merge_enable_q};
+  assign ctrl_value = {22'd0, trace_reset_q, core_reset_q, 5'd0, drop_alert_q, trigger_enable_q, merge_enable_q};
   assign status_value = {28'd0, quiet_active, mbist_running, clear_active, core_held};
   assign mbist_status_value = {2'd0, mbist_fail, 13'd0, |mbist_fail, mbist_done, mbist_running};
 
--- a/rtl/trigger_unit.sv
+++ b/rtl/trigger_unit.sv
@@ -6,6 +6,7 @@
   input  logic        clear_bounds,
   input  logic [7:0]  clear_index,
   input  logic        trigger_enable,
+  input  logic        drop_request,
   input  logic        trig_phase,
   input  logic        slot_valid_s2,
   input  logic [5:0]  slot_s2,
@@ -203,13 +204,18 @@
   logic       pseudo_valid_s6;
   logic [7:0] trigger_request;
 
+  // drop requests take one register on their way from the queues, then join pin 7's requests
+  logic       drop_request_q;
+
   always_ff @(posedge clk or negedge rst_n)
     if (!rst_n) begin
       pseudo_valid_s6 <= 1'b0;
+      drop_request_q <= 1'b0;
       trigger_request <= 8'd0;
     end else begin
       pseudo_valid_s6 <= pseudo_valid_s5;
-      trigger_request <= trigger_fire_s5 ? 8'd1 << trigger_pin_s5 : 8'd0;
+      drop_request_q <= drop_request;
+      trigger_request <= (trigger_fire_s5 ? 8'd1 << trigger_pin_s5 : 8'd0) | {drop_request_q, 7'd0};
     end
 
   // open while the reset is low, so that a simulation that starts in reset still clocks the reset in
