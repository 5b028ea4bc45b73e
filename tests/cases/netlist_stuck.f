-f tests/cases/netlist_models.f
tests/benches/model_bind.sv
