{
  "top": "pre_top",
  "files": [
    "rtl/pre_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/merge_node.sv",
    "rtl/common/reset_sync.sv",
    "rtl/part/lane.sv",
    "rtl/part/lane_events.sv",
    "rtl/part/lane_fifo.sv",
    "rtl/part/lane_price.sv",
    "rtl/part/lane_queue.sv",
    "rtl/part/part_downlink.sv",
    "rtl/part/part_uplink.sv",
    "rtl/part/pre_part.sv",
    "rtl/part/rec_sram.sv",
    "rtl/top/broadcast.sv",
    "rtl/top/cfg_regs.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/hazard.sv",
    "rtl/top/intake.sv",
    "rtl/top/link_slice.sv",
    "rtl/top/pre_top.sv",
    "rtl/top/requeue.sv",
    "rtl/top/top_merge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pre_tb",
    "files": [
      "tb/pre_fault_pkg.sv",
      "tb/pre_model_pkg.sv",
      "tb/pre_engine_pkg.sv",
      "tb/pre_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=backpressure",
      "+test=hazard",
      "+test=axi",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=priority",
      "+test=lanes",
      "+test=pass_end"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pre_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "pre_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pre_top/config.mk",
    "sdc": [
      "constraints/pre_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scan_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}