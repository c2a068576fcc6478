{
  "top": "fdb_tree",
  "files": [
    "rtl/common/*.sv",
    "rtl/tree/*.sv"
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
    "top": "crinoid_fdb_tb",
    "files": [
      "rtl/bank/*.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tree",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=onebank",
      "+test=maint",
      "+test=backpressure",
      "+test=swtable",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=aging",
      "+test=testmode",
      "+test=tables"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fdb_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tree/config.mk",
    "sdc": [
      "constraints/fdb_tree.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
