# Pointer-UCU unit top level, release 1.5 on revision B, held to release
# 1.5 on revision A. It is run with --only frozen.
include = ["signoff/ucu_b_spare.limits.toml", "signoff/ucu_common.toml", "signoff/ucu_fabric_reset.toml", "signoff/ucu_modes.toml",
           "signoff/r15_bench.toml", "signoff/spill_rate_bench.toml", "signoff/bumps_b.toml", "signoff/ucu_b_15_common.toml"]

# B lays out A's netlist with A's chains and A's spare groups, so only
# sizing, buffering and repair may differ, and the pins keep their shapes
# but for the spill port, which moves with the south edge
[frozen]
start = "build/flow/ucu_15/6_final.def"
keep = ["logic", "ports", "pin_order", "pins"]
except = ["spill_*"]
reason = "revision B is the netlist of revision A, spares included, on a die whose south edge moved north, taking the spill port with it"
