-f tests/cases/case_models.f
tests/benches/edge_probe.sv
