{
  "top": "tcu_part",
  "files": [
    "rtl/lib/tcu_sync.sv",
    "rtl/lib/tcu_clock_gate.sv",
    "rtl/lib/tcu_ram64x64.sv",
    "rtl/part/tcu_ingress.sv",
    "rtl/part/tcu_srcbuf.sv",
    "rtl/part/tcu_stage.sv",
    "rtl/part/tcu_pick8.sv",
    "rtl/part/tcu_outq.sv",
    "rtl/part/tcu_part_ctl.sv",
    "rtl/part/tcu_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tcu_tb",
    "files": [
      "rtl/lib/tcu_ram128x64.sv",
      "rtl/top/tcu_reset.sv",
      "rtl/top/tcu_count.sv",
      "rtl/top/tcu_pick4.sv",
      "rtl/top/tcu_format.sv",
      "rtl/top/tcu_expbuf.sv",
      "rtl/top/tcu_export.sv",
      "rtl/top/tcu_regs.sv",
      "rtl/top/tcu.sv",
      "tb/tcu_ref.sv",
      "tb/tcu_source.sv",
      "tb/tcu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_part0",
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
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tcu_part.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
