+case=drop_alert_latency
+seed=1
+rounds=48
