{
  "top": "ucu_slice",
  "files": [
    "build/r15/src/rtl/ucu_pkg.sv",
    "build/r15/src/rtl/common/*.sv",
    "build/r15/src/rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ucu_tb",
    "files": [
      "build/r15/src/rtl/top/*.sv",
      "build/r15/src/tb/ucu_ref_pkg.sv",
      "build/r15/src/tb/ucu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.gen_slice[0].u_slice",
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
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ucu_slice_15.cfg.tcl",
    "sdc": [
      "constraints/ucu_slice.sdc"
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
