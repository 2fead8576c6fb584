# Pointer-UCU slice partition, release 1.5 on revision B, held to release
# 1.5 on revision A. It is run with --only frozen.
include = ["signoff/ucu_slice_b_spare.limits.toml", "signoff/ucu_slice_common.toml", "signoff/ucu_slice_modes.toml",
           "signoff/ucu_slice_b_15_common.toml"]

# B lays out A's netlist with A's chains and A's spare groups, so only
# sizing, buffering and repair may differ
[frozen]
start = "build/flow/ucu_slice_15/6_final.def"
keep = ["logic", "ports", "pin_order"]
reason = "revision B is the netlist of revision A, spares included, on a die whose south edge moved north"
