tests/models/bondpad.sv
tests/models/sram_fault.sv
tests/models/sync_resolution.sv
tests/models/sram_model.sv
tests/benches/macro_monitor.sv
tests/benches/macro_binds.sv
tests/benches/cases_tb.sv
