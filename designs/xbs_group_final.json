{
  "top": "xbs_group",
  "files": [
    "build/final/src/rtl/common/*.sv",
    "build/final/src/rtl/mem/xbs_sram_256x128.sv",
    "build/final/src/rtl/mem/xbs_rf_128x64.sv",
    "build/final/src/rtl/group/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xbs_plane_tb",
    "files": [
      "build/final/src/rtl/mem/xbs_sram_128x64.sv",
      "build/final/src/rtl/plane/*.sv",
      "build/final/src/tb/xbs_ref_scheduler.sv",
      "build/final/src/tb/xbs_plane_tb.sv",
      "build/final/src/sim/*.sv"
    ],
    "inc": [],
    "instance": "dut.u_group0",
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
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbs_group/config.mk",
    "sdc": [
      "constraints/xbs_group.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
