{
  "top": "tcu",
  "files": [
    "rtl/lib/tcu_sync.sv",
    "rtl/lib/tcu_clock_gate.sv",
    "rtl/lib/tcu_ram64x64.sv",
    "rtl/lib/tcu_ram128x64.sv",
    "rtl/part/tcu_ingress.sv",
    "rtl/part/tcu_srcbuf.sv",
    "rtl/part/tcu_stage.sv",
    "rtl/part/tcu_pick8.sv",
    "rtl/part/tcu_outq.sv",
    "rtl/part/tcu_part_ctl.sv",
    "rtl/part/tcu_part.sv",
    "rtl/top/tcu_reset.sv",
    "rtl/top/tcu_count.sv",
    "rtl/top/tcu_pick4.sv",
    "rtl/top/tcu_format.sv",
    "rtl/top/tcu_expbuf.sv",
    "rtl/top/tcu_export.sv",
    "rtl/top/tcu_regs.sv",
    "rtl/top/tcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "exp_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "exp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcu_tb",
    "files": [
      "tb/tcu_ref.sv",
      "tb/tcu_source.sv",
      "tb/tcu_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partition +seed=2",
      "+test=source +seed=3",
      "+test=idle",
      "+test=quarter_rate",
      "+test=latency",
      "+test=resets +seed=1",
      "+test=enables",
      "+test=order",
      "+test=drain",
      "+test=age",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/tcu_ref.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "tcu_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/floorplan.tcl",
    "sdc": [
      "constraints/tcu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_merge_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
