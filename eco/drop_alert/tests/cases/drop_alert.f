eco/drop_alert/tests/benches/drop_alert_tb.sv
