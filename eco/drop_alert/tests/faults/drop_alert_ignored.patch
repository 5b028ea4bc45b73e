deliberate test bug: the drop request is formed without CTRL.drop_alert, so every drop raises trig_out[7] while the trigger pins are enabled

--- a/eco/drop_alert/rtl.patch
+++ b/eco/drop_alert/rtl.patch
@@ -12,7 +12,7 @@
      .clear_bounds(clear_bounds),
      .clear_index(clear_index),
      .trigger_enable(trigger_enable),
-+    .drop_request(|drop_pulse && drop_alert && trigger_enable),
++    .drop_request(|drop_pulse && trigger_enable),
      .trig_phase(trig_phase),
      .slot_valid_s2(slot_valid_s2),
      .slot_s2(slot_s2),
