# Pointer-UCU slice partition, release 1.5 on revision B: six entries in each
# bank's spill queue, laid out again with spare cell groups and decap fill
include = ["signoff/ucu_slice_b_spare.limits.toml", "signoff/ucu_slice_common.toml", "signoff/ucu_slice_modes.toml",
           "signoff/ucu_slice_b_15_common.toml"]

[frozen]
start = "build/flow/ucu_slice_b_spare/6_final.def"
keep = ["pins", "outline", "ports"]
reason = "release 1.5 lays out the slice again with a sixth spill queue entry a bank, in release 1.3's outline and pins on revision B"
