{
  "top": "fdb_bank",
  "files": [
    "rtl/common/fdb_clock_gate.sv",
    "rtl/common/fdb_reset_sync.sv",
    "rtl/common/fdb_sram_256x64.sv",
    "rtl/common/fdb_sync_bit.sv",
    "rtl/bank/*.sv"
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
      "rtl/common/fdb_sram_256x128.sv",
      "rtl/tree/*.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/config.mk",
    "sdc": [
      "constraints/fdb_bank.sdc"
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
