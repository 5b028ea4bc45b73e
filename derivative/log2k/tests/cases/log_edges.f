-f derivative/log2k/tests/cases/log_models.f
tests/benches/edge_probe.sv
derivative/log2k/tests/benches/log_edge_bind.sv
