{
  "top": "hinnoya_chip",
  "files": [
    "build/eco/drop_alert/src/rtl/sync_bit.sv",
    "build/eco/drop_alert/src/rtl/reset_sync.sv",
    "build/eco/drop_alert/src/rtl/clock_gate.sv",
    "build/eco/drop_alert/src/rtl/clock_mux.sv",
    "build/eco/drop_alert/src/rtl/sram_256x48.sv",
    "build/eco/drop_alert/src/rtl/sram_256x64.sv",
    "build/eco/drop_alert/src/rtl/sram_64x64.sv",
    "build/eco/drop_alert/src/rtl/trace_rx.sv",
    "build/eco/drop_alert/src/rtl/event_cdc.sv",
    "build/eco/drop_alert/src/rtl/event_demux.sv",
    "build/eco/drop_alert/src/rtl/core_queue.sv",
    "build/eco/drop_alert/src/rtl/head_window.sv",
    "build/eco/drop_alert/src/rtl/merge.sv",
    "build/eco/drop_alert/src/rtl/task_tracker.sv",
    "build/eco/drop_alert/src/rtl/histogram.sv",
    "build/eco/drop_alert/src/rtl/trigger_unit.sv",
    "build/eco/drop_alert/src/rtl/table_clear.sv",
    "build/eco/drop_alert/src/rtl/clock_reset.sv",
    "build/eco/drop_alert/src/rtl/ring_node.sv",
    "build/eco/drop_alert/src/rtl/reg_block.sv",
    "build/eco/drop_alert/src/rtl/mbist_ctrl.sv",
    "build/eco/drop_alert/src/rtl/hinnoya_core.sv",
    "build/eco/drop_alert/src/rtl/hinnoya_chip.sv"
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
