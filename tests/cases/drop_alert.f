tests/benches/drop_alert_tb.sv
tests/benches/drop_alert_rtl_view.sv
