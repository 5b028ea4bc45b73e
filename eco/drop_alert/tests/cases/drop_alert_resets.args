+case=drop_alert_resets
+seed=1
