{
  "top": "sre",
  "files": [
    "rtl/sre_clock_gate.sv",
    "rtl/sre_sync.sv",
    "rtl/sre_reset_sync.sv",
    "rtl/sre_capture_ram.sv",
    "rtl/sre_spectrum_ram.sv",
    "rtl/sre_ingress.sv",
    "rtl/sre_lag.sv",
    "rtl/sre_engine.sv",
    "rtl/sre_power.sv",
    "rtl/sre_peak.sv",
    "rtl/sre_ctrl.sv",
    "rtl/sre_result.sv",
    "rtl/sre_csr.sv",
    "rtl/sre_cdc.sv",
    "rtl/sre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "csr_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sre_tb",
    "files": [
      "tb/sre_tb_model.sv",
      "tb/sre_tb_if.sv",
      "tb/sre_tb_bench.sv",
      "tb/sre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=average",
      "+test=stalls +seed=1",
      "+test=core_reset +seed=2",
      "+test=csr_reset +seed=3",
      "+test=access +seed=4",
      "+test=abort +seed=5",
      "+test=registers +seed=6",
      "+test=first +seed=7",
      "+test=random +seed=8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sre_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sre/setup.tcl",
    "sdc": [
      "constraints/sre_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_pass",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High-level transforms to reduce energy of signal and image operators"
    ]
  }
}
