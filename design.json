{
  "top": "hinnoya_chip",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/trace_rx.sv",
    "rtl/event_cdc.sv",
    "rtl/event_demux.sv",
    "rtl/core_queue.sv",
    "rtl/head_window.sv",
    "rtl/merge.sv",
    "rtl/task_tracker.sv",
    "rtl/histogram.sv",
    "rtl/trigger_unit.sv",
    "rtl/table_clear.sv",
    "rtl/clock_reset.sv",
    "rtl/ring_node.sv",
    "rtl/reg_block.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/hinnoya_core.sv",
    "rtl/hinnoya_chip.sv"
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
