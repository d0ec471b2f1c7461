{
  "top": "enza_rpt",
  "files": [
    "rtl/rpt_pkg.sv",
    "rtl/rpt_clock_gate.sv",
    "rtl/rpt_reset_sync.sv",
    "rtl/rpt_zone_ram.sv",
    "rtl/rpt_splitter_ram.sv",
    "rtl/rpt_bank_ram.sv",
    "rtl/rpt_lane_*.sv",
    "rtl/rpt_lane.sv",
    "rtl/rpt_reset.sv",
    "rtl/rpt_ingress.sv",
    "rtl/rpt_zone.sv",
    "rtl/rpt_splitters.sv",
    "rtl/rpt_decide.sv",
    "rtl/rpt_slicer.sv",
    "rtl/rpt_merge.sv",
    "rtl/enza_rpt.sv"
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
    "sync": false
  },
  "bench": {
    "top": "enza_rpt_tb",
    "files": [
      "tb/enza_rpt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/mixed.txt",
      "tests/cases/sorted.txt"
    ],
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
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "rpt_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/enza_rpt/config.mk",
    "sdc": [
      "flow/enza_rpt/func.sdc"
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
