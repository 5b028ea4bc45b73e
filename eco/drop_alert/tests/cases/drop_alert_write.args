+case=drop_alert_write
+seed=1
