-f derivative/log2k/tests/cases/log_models.f
derivative/log2k/tests/benches/log_rtl_probes.sv
