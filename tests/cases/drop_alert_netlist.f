tests/models/bondpad.sv
tests/benches/drop_alert_tb.sv
tests/benches/drop_alert_netlist_view.sv
