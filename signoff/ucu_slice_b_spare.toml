# Pointer-UCU slice partition, release 1.3 on revision B: the tapeout
# database, with spare cell groups and decap fill
include = ["signoff/ucu_slice_b_spare.limits.toml", "signoff/ucu_slice_common.toml", "signoff/ucu_slice_modes.toml",
           "signoff/ucu_slice_b_spare_common.toml"]

[frozen]
start = "build/flow/ucu_slice_b/6_final.def"
keep = ["pins", "outline", "ports"]
reason = "the tapeout database lays out release 1.0's slice again, with spares and fill, in revision B's outline and pins"
