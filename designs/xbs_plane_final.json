{
  "top": "xbs_plane",
  "files": [
    "build/final/src/rtl/common/*.sv",
    "build/final/src/rtl/mem/*.sv",
    "build/final/src/rtl/group/*.sv",
    "build/final/src/rtl/plane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbs_plane_tb",
    "files": [
      "build/final/src/tb/xbs_ref_scheduler.sv",
      "build/final/src/tb/xbs_plane_tb.sv",
      "build/final/src/sim/*.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=permutation",
      "+test=workload",
      "+test=one_group",
      "+test=hotspot",
      "+test=buffer_full",
      "+test=bank_heads",
      "+test=apb_counters",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=first_cycle",
      "+test=fairness",
      "+test=framing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/final/src/tb/xbs_ref_scheduler.sv",
  "macros": [
    "xbs_group",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbs_plane/config.mk",
    "sdc": [
      "constraints/xbs_plane.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
