-f derivative/log2k/tests/cases/log_netlist_kit.f
tests/benches/model_bind.sv
derivative/log2k/tests/benches/model_window_bind.sv
