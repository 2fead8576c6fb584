# Pointer-UCU slice partition, release 1.3 on revision A: the tapeout
# database, with spare cell groups and decap fill
include = ["signoff/ucu_slice_spare.limits.toml", "signoff/ucu_slice_common.toml", "signoff/ucu_slice_modes.toml"]
design = "designs/ucu_slice_spare.json"

[files]
synth = "build/flow/ucu_slice_spare/1_synth.v"
def = "build/flow/ucu_slice_spare/6_final.def"
gds = "build/flow/ucu_slice_spare/6_final.gds"

# A new layout of the same slice in release 1.0's outline and pins, so the
# top's floorplan and the slice's place in it stay
[frozen]
start = "build/flow/ucu_slice/6_final.def"
keep = ["pins", "outline", "ports"]
reason = "the tapeout database lays out release 1.0's slice again, with spares and fill, in its outline and pins"
