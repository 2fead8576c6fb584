# Pointer-UCU unit top level, release 1.3 on revision B: the tapeout
# database of release 1.1's function, with spare cell groups and decap fill
include = ["signoff/ucu_b_spare.limits.toml", "signoff/ucu_common.toml", "signoff/ucu_spill_bit63.toml", "signoff/ucu_fabric_reset.toml", "signoff/ucu_modes.toml",
           "signoff/eco1_bench.toml", "signoff/bumps_b.toml", "signoff/ucu_b_spare_common.toml"]

# Release 1.1's footprint on revision B
[frozen]
start = "build/flow/ucu_b_eco1/6_final.def"
keep = ["pins", "outline", "ports"]
reason = "the tapeout database lays out release 1.1's function again, with spares and fill, in release 1.1's footprint on revision B"
