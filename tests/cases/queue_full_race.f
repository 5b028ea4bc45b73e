-f tests/cases/case_models.f
tests/models/sync_bit.sv
tests/benches/race_probe.sv
