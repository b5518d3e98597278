{
  "top": "correlator",
  "files": [
    "rtl/correlator.sv",
    "rtl/corr_*.sv",
    "rtl/mus_log2*.sv",
    "rtl/mus_clock_gate.sv"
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
    "top": "mus_tb",
    "files": [
      "rtl/mus_top.sv",
      "rtl/top_*.sv",
      "rtl/mus_clock_wrapper.sv",
      "rtl/mus_sync.sv",
      "rtl/mus_reset_sync.sv",
      "rtl/sig_bank.sv",
      "rtl/bank_*.sv",
      "rtl/mus_sram_*.sv",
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
    ],
    "instance": "dut.u_corr"
  },
  "spec": "doc/spec.rst",
  "model": "model/mus_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/correlator/correlator.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
