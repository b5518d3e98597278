{
  "top": "mus_top",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mus_tb",
    "files": ["model/mus_model_pkg.sv", "tb/*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/mus_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/mus_top/mus_top.sdc"]},
  "goal": {"figure": "bench_pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
