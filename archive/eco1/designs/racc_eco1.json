{
  "top": "racc",
  "files": [
    "build/eco1/tree/rtl/racc_pkg.sv",
    "build/eco1/tree/rtl/lib/*.sv",
    "build/eco1/tree/rtl/lane/*.sv",
    "build/eco1/tree/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "racc_tb",
    "files": [
      "build/eco1/tree/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stress +case=basic +seed=2",
      "+test=galois +seed=3",
      "+test=drain_hazard +seed=4",
      "+test=tags +seed=5",
      "+test=axi +seed=6",
      "+test=reset_clk +seed=7",
      "+test=reset_cfg +seed=8",
      "+test=reset_both +seed=9",
      "+test=parity +seed=10",
      "+test=stall +seed=11",
      "+test=stress +case=galois +seed=12"
    ]
  },
  "spec": "build/eco1/tree/doc/interface.rst",
  "model": "model/racc_model.py",
  "macros": [
    "racc_lane",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/racc/config.mk",
    "sdc": [
      "constraints/racc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
