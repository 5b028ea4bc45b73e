+case=drop_alert_rate
+seed=1
