{
  "top": "hinnoya_chip",
  "files": [
    "build/log2k/src/rtl/sync_bit.sv",
    "build/log2k/src/rtl/reset_sync.sv",
    "build/log2k/src/rtl/clock_gate.sv",
    "build/log2k/src/rtl/clock_mux.sv",
    "build/log2k/src/rtl/sram_256x48.sv",
    "build/log2k/src/rtl/sram_256x64.sv",
    "build/log2k/src/rtl/sram_64x64.sv",
    "build/log2k/src/rtl/sram_2048x64.sv",
    "build/log2k/src/rtl/trace_rx.sv",
    "build/log2k/src/rtl/event_cdc.sv",
    "build/log2k/src/rtl/event_demux.sv",
    "build/log2k/src/rtl/core_queue.sv",
    "build/log2k/src/rtl/head_window.sv",
    "build/log2k/src/rtl/merge.sv",
    "build/log2k/src/rtl/task_tracker.sv",
    "build/log2k/src/rtl/histogram.sv",
    "build/log2k/src/rtl/trigger_unit.sv",
    "build/log2k/src/rtl/table_clear.sv",
    "build/log2k/src/rtl/clock_reset.sv",
    "build/log2k/src/rtl/ring_node.sv",
    "build/log2k/src/rtl/reg_block.sv",
    "build/log2k/src/rtl/mbist_ctrl.sv",
    "build/log2k/src/rtl/hinnoya_core.sv",
    "build/log2k/src/rtl/hinnoya_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "trace_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hinnoya_tb",
    "files": [
      "build/log2k/src/model/ref_model.sv",
      "build/log2k/src/tb/hinnoya_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=mbist",
      "+test=resets",
      "+test=reset_min",
      "+test=errors",
      "+test=ordering",
      "+test=ring_tables",
      "+test=trigger_latency",
      "+test=quiet"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/log2k/src/model/ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
