{
  "top": "gismondine_cr",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 1.0334,
      "target_ns": 1.0334
    },
    {
      "port": "clk_ch",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ch_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gismondine_cr_tb",
    "files": [
      "tb/gismondine_cr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=acq945",
      "+test=acq420",
      "+test=orders",
      "+test=reset_smp",
      "+test=reset_ch",
      "+test=reset_sweep",
      "+test=registers",
      "+test=overflow",
      "+test=clock_controllers",
      "+test=slip",
      "+test=tracking"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gismondine_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A new carrier recovery method suitable for the DTMB system, Telecommunication Engineering, 2011",
      "Research on QAM-based carrier recovery method, Modern Electronics Technique, 2014"
    ]
  }
}