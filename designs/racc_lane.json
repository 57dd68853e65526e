{
  "top": "racc_lane",
  "files": [
    "rtl/racc_pkg.sv",
    "rtl/lib/racc_clock_gate.sv",
    "rtl/lib/racc_sram_bank.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "racc_tb",
    "files": [
      "rtl/lib/racc_sync.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*/*.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
  "spec": "doc/interface.rst",
  "model": "model/racc_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/racc_lane/config.mk",
    "sdc": [
      "constraints/racc_lane_func.sdc"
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
