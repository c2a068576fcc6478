{
  "top": "crinoid_fdb",
  "files": ["rtl/common/*.sv", "rtl/bank/*.sv", "rtl/tree/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "crinoid_fdb_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=hazards", "+test=onebank", "+test=maint", "+test=backpressure",
                 "+test=swtable", "+test=reset_core", "+test=reset_ahb", "+test=reset_both", "+test=aging",
                 "+test=testmode", "+test=tables"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fdb_ref_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fdb_bank", "fdb_tree"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/crinoid_fdb.sdc"]},
  "goal": {"figure": "bench_descriptors_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
