tests/benches/drop_alert_tb.sv
