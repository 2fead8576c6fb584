{
  "top": "ucu",
  "files": [
    "build/r15/src/rtl/ucu_pkg.sv",
    "build/r15/src/rtl/common/*.sv",
    "build/r15/src/rtl/slice/*.sv",
    "build/r15/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ucu_tb",
    "files": [
      "build/r15/src/tb/ucu_ref_pkg.sv",
      "build/r15/src/tb/ucu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=same_entry",
      "+test=spill",
      "+test=drain_backpressure",
      "+test=masked",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=random",
      "+test=streams"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/r15/src/tb/ucu_ref_pkg.sv",
  "macros": [
    "ucu_slice",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ucu_15.cfg.tcl",
    "sdc": [
      "constraints/ucu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vectors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
