+case=drop_alert_shared
+seed=1
