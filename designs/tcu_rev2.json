{
  "top": "tcu",
  "files": [
    "build/rev2/rtl/lib/tcu_sync.sv",
    "build/rev2/rtl/lib/tcu_clock_gate.sv",
    "build/rev2/rtl/lib/tcu_ram64x64.sv",
    "build/rev2/rtl/lib/tcu_ram128x64.sv",
    "build/rev2/rtl/part/tcu_ingress.sv",
    "build/rev2/rtl/part/tcu_srcbuf.sv",
    "build/rev2/rtl/part/tcu_stage.sv",
    "build/rev2/rtl/part/tcu_pick8.sv",
    "build/rev2/rtl/part/tcu_outq.sv",
    "build/rev2/rtl/part/tcu_part_ctl.sv",
    "build/rev2/rtl/part/tcu_part.sv",
    "build/rev2/rtl/top/tcu_reset.sv",
    "build/rev2/rtl/top/tcu_count.sv",
    "build/rev2/rtl/top/tcu_pick4.sv",
    "build/rev2/rtl/top/tcu_format.sv",
    "build/rev2/rtl/top/tcu_expbuf.sv",
    "build/rev2/rtl/top/tcu_export.sv",
    "build/rev2/rtl/top/tcu_regs.sv",
    "build/rev2/rtl/top/tcu.sv"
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
      "build/rev2/tb/tcu_ref.sv",
      "build/rev2/tb/tcu_source.sv",
      "build/rev2/tb/tcu_tb.sv"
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
  "model": "build/rev2/tb/tcu_ref.sv",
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
