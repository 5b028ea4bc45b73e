deliberate test bug: the alert is gated by DROPS, so drops raise no alert once DROPS has stopped at 0xFFFF_FFFF

--- a/eco/drop_alert/rtl.patch
+++ b/eco/drop_alert/rtl.patch
@@ -62,7 +62,7 @@
  
    assign merge_enable = merge_enable_q;
    assign trigger_enable = trigger_enable_q;
-+  assign drop_alert = drop_alert_q;
++  assign drop_alert = drop_alert_q && counter_value[4] != 32'hFFFF_FFFF;
    assign core_reset = core_reset_q;
    assign trace_reset = trace_reset_q;
    assign holdoff = holdoff_q;
