{
  "top": "ucu_slice",
  "files": [
    "rtl/ucu_pkg.sv",
    "rtl/common/*.sv",
    "rtl/slice/*.sv"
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
      "rtl/top/*.sv",
      "tb/ucu_ref_pkg.sv",
      "tb/ucu_tb.sv"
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
  "model": "tb/ucu_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ucu_slice.cfg.tcl",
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
