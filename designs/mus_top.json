{
  "top": "mus_top",
  "files": [
    "rtl/*.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mus_tb",
    "files": [
      "model/mus_model_pkg.sv",
      "tb/mus_bench_pkg.sv",
      "tb/mus_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset +seed=2",
      "+test=axi_reset +seed=3",
      "+test=both_resets +seed=4",
      "+test=start_in_reset +seed=5",
      "+test=backpressure +seed=6",
      "+test=corners +seed=7",
      "+test=duplicates +seed=8",
      "+test=races +seed=9",
      "+test=deadlock +seed=10",
      "+test=registers +seed=11",
      "+test=layers +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mus_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "sig_bank",
    "correlator"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/mus_top/mus_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
