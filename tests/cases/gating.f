tests/models/sram_fault.sv
tests/models/sram_model.sv
tests/models/sram_macros.sv
tests/cases/enable_monitor.sv
tests/cases/gating_tb.sv
