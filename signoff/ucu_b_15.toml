# Pointer-UCU unit top level, release 1.5 on revision B: release 1.4's
# function with six-entry spill queues, laid out again with spare cell
# groups and decap fill
include = ["signoff/ucu_b_spare.limits.toml", "signoff/ucu_common.toml", "signoff/ucu_fabric_reset.toml", "signoff/ucu_modes.toml",
           "signoff/r15_bench.toml", "signoff/spill_rate_bench.toml", "signoff/bumps_b.toml", "signoff/ucu_b_15_common.toml"]

# The footprint of the tops that it replaces on revision B
[frozen]
start = "build/flow/ucu_b_spare/6_final.def"
keep = ["pins", "outline", "ports"]
reason = "release 1.5 lays out release 1.4's function again, with spares and fill, in the footprint of releases 1.1 to 1.4 on revision B"
