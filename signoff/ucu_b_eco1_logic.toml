# Pointer-UCU unit top level, release 1.1 on revision B, held to release
# 1.1 on revision A. It is run with --only frozen.
include = ["signoff/ucu_b.limits.toml", "signoff/ucu_common.toml", "signoff/ucu_spill_bit63.toml", "signoff/ucu_fabric_reset.toml", "signoff/ucu_modes.toml", "signoff/eco1_bench.toml", "signoff/bumps_b.toml", "signoff/ucu_b_eco1_common.toml"]

# B's ECO copies the same cones and stitches the new flops in the same
# order as A's, so only sizing, buffering and repair may differ, and the
# pins keep their shapes but for the spill port, which moves with the
# south edge
[frozen]
start = "build/flow/ucu_eco1/6_final.def"
keep = ["logic", "ports", "pin_order", "pins"]
except = ["spill_*"]
reason = "revision B is the netlist of revision A on a die whose south edge moved north, taking the spill port with it"
