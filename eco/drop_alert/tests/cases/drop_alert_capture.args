+case=drop_alert_capture
+seed=1
