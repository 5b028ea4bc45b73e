+case=drop_alert_register
+seed=1
