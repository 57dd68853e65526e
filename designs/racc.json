{
  "top": "racc",
  "files": ["rtl/racc_pkg.sv", "rtl/lib/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "cfg_clk", "period_ns": 1.882, "target_ns": 1.882}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "racc_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases/*/*.hex"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/racc_model.py",
  "macros": ["racc_lane", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/racc/config.mk", "sdc": ["constraints/racc_func.sdc"]},
  "goal": {"figure": "bench_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
