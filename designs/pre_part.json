{
  "top": "pre_part",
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
    "rtl/part/rec_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pre_tb",
    "files": [
      "rtl/top/broadcast.sv",
      "rtl/top/cfg_regs.sv",
      "rtl/top/core_regs.sv",
      "rtl/top/hazard.sv",
      "rtl/top/intake.sv",
      "rtl/top/link_slice.sv",
      "rtl/top/pre_top.sv",
      "rtl/top/requeue.sv",
      "rtl/top/top_merge.sv",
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
    "instance": "dut.u_part0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pre_part/config.mk",
    "sdc": [
      "constraints/pre_part_func.sdc"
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