{
  "top": "hinnoya_chip",
  "files": [
    "build/grade/156/src/rtl/sync_bit.sv",
    "build/grade/156/src/rtl/reset_sync.sv",
    "build/grade/156/src/rtl/clock_gate.sv",
    "build/grade/156/src/rtl/clock_mux.sv",
    "build/grade/156/src/rtl/sram_256x48.sv",
    "build/grade/156/src/rtl/sram_256x64.sv",
    "build/grade/156/src/rtl/sram_64x64.sv",
    "build/grade/156/src/rtl/trace_rx.sv",
    "build/grade/156/src/rtl/event_cdc.sv",
    "build/grade/156/src/rtl/event_demux.sv",
    "build/grade/156/src/rtl/core_queue.sv",
    "build/grade/156/src/rtl/head_window.sv",
    "build/grade/156/src/rtl/merge.sv",
    "build/grade/156/src/rtl/task_tracker.sv",
    "build/grade/156/src/rtl/histogram.sv",
    "build/grade/156/src/rtl/trigger_unit.sv",
    "build/grade/156/src/rtl/table_clear.sv",
    "build/grade/156/src/rtl/clock_reset.sv",
    "build/grade/156/src/rtl/ring_node.sv",
    "build/grade/156/src/rtl/reg_block.sv",
    "build/grade/156/src/rtl/mbist_ctrl.sv",
    "build/grade/156/src/rtl/hinnoya_core.sv",
    "build/grade/156/src/rtl/hinnoya_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4,
      "target_ns": 6.4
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
      "model/ref_model.sv",
      "tb/hinnoya_tb.sv"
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
  "model": "model/ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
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
