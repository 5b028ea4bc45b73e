rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sram_256x48.sv
rtl/sram_256x64.sv
rtl/sram_64x64.sv
rtl/trace_rx.sv
rtl/event_cdc.sv
rtl/event_demux.sv
rtl/core_queue.sv
rtl/head_window.sv
rtl/merge.sv
rtl/task_tracker.sv
rtl/histogram.sv
rtl/release-1.2/trigger_unit.sv
rtl/table_clear.sv
rtl/clock_reset.sv
rtl/ring_node.sv
rtl/release-1.2/reg_block.sv
rtl/mbist_ctrl.sv
rtl/release-1.2/hinnoya_core.sv
rtl/hinnoya_chip.sv
