+case=drop_alert_saturated
+seed=1
