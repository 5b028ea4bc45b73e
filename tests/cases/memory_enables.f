-f tb/files.f
tests/cases/enable_monitor.sv
tests/cases/memory_enables.sv
