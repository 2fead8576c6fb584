# Pointer-UCU slice partition, release 1.5 on revision A: six entries in each
# bank's spill queue, laid out again with spare cell groups and decap fill
include = ["signoff/ucu_slice_spare.limits.toml", "signoff/ucu_slice_common.toml", "signoff/ucu_slice_modes.toml"]
design = "designs/ucu_slice_15.json"

[files]
synth = "build/flow/ucu_slice_15/1_synth.v"
def = "build/flow/ucu_slice_15/6_final.def"
gds = "build/flow/ucu_slice_15/6_final.gds"

# A new layout in the outline and pins of the slice that it replaces, so the
# top's floorplan and the slice's place in it stay
[frozen]
start = "build/flow/ucu_slice_spare/6_final.def"
keep = ["pins", "outline", "ports"]
reason = "release 1.5 lays out the slice again with a sixth spill queue entry a bank, in release 1.3's outline and pins"
