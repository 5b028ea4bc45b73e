+incdir+derivative/log2k/tests/benches
tests/models/bondpad.sv
tests/models/sram_fault.sv
tests/models/sync_resolution.sv
tests/models/sram_model.sv
derivative/log2k/tests/benches/log_store.sv
tests/benches/macro_monitor.sv
tests/benches/macro_binds.sv
derivative/log2k/tests/benches/log_probes.sv
build/log2k/cases-src/cases_tb.sv
