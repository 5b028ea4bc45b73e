tests/models/bondpad.sv
eco/drop_alert/tests/benches/drop_alert_tb.sv
eco/drop_alert/tests/benches/drop_alert_netlist_view.sv
