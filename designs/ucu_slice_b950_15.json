{
  "top": "ucu_slice",
  "files": [
    "build/grade15/src/rtl/ucu_pkg.sv",
    "build/grade15/src/rtl/common/*.sv",
    "build/grade15/src/rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.052,
      "target_ns": 1.052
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
      "build/grade15/src/rtl/top/*.sv",
      "build/eco1/src/tb/ucu_ref_pkg.sv",
      "build/eco1/src/tb/ucu_tb.sv"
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
  "model": "build/eco1/src/tb/ucu_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ucu_slice_b950_15.cfg.tcl",
    "sdc": [
      "constraints/grade_950.sdc",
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
