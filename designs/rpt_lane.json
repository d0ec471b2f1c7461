{
  "top": "rpt_lane",
  "files": [
    "rtl/rpt_pkg.sv",
    "rtl/rpt_clock_gate.sv",
    "rtl/rpt_bank_ram.sv",
    "rtl/rpt_lane_*.sv",
    "rtl/rpt_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "enza_rpt_tb",
    "files": [
      "rtl/rpt_reset_sync.sv",
      "rtl/rpt_zone_ram.sv",
      "rtl/rpt_splitter_ram.sv",
      "rtl/rpt_reset.sv",
      "rtl/rpt_ingress.sv",
      "rtl/rpt_zone.sv",
      "rtl/rpt_splitters.sv",
      "rtl/rpt_decide.sv",
      "rtl/rpt_slicer.sv",
      "rtl/rpt_merge.sv",
      "rtl/enza_rpt.sv",
      "tb/enza_rpt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/mixed.txt",
      "tests/cases/sorted.txt"
    ],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=select",
      "+test=short",
      "+test=reload",
      "+test=latency",
      "+test=reset",
      "+test=unwritten",
      "+test=backpressure",
      "+test=splitters",
      "+test=random +seed=3",
      "+case=tests/cases/mixed.txt"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rpt_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rpt_lane/config.mk",
    "sdc": [
      "flow/rpt_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "keys_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
