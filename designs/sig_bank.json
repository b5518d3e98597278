{
  "top": "sig_bank",
  "files": [
    "rtl/sig_bank.sv",
    "rtl/bank_*.sv",
    "rtl/mus_log2*.sv",
    "rtl/mus_sram_*.sv",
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
      "rtl/correlator.sv",
      "rtl/corr_*.sv",
      "model/mus_model_pkg.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/spec.rst",
  "model": "model/mus_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sig_bank/sig_bank.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
