{
  "top": "xbs_group",
  "files": [
    "rtl/common/*.sv",
    "rtl/mem/xbs_sram_256x128.sv",
    "rtl/mem/xbs_rf_128x64.sv",
    "rtl/group/*.sv"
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
      "rtl/mem/xbs_sram_128x64.sv",
      "rtl/plane/*.sv",
      "tb/xbs_ref_scheduler.sv",
      "tb/xbs_plane_tb.sv",
      "sim/*.sv"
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
  "model": "tb/xbs_ref_scheduler.sv",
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
