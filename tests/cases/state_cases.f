-f tests/cases/case_models.f
tests/benches/state_probe.sv
