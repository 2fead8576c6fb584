# Pointer-UCU slice partition, revision A outline
include = ["signoff/ucu_slice.limits.toml", "signoff/ucu_slice_common.toml", "signoff/ucu_slice_modes.toml"]
design = "designs/ucu_slice.json"

[files]
synth = "build/flow/ucu_slice/1_synth.v"
def = "build/flow/ucu_slice/6_final.def"
gds = "build/flow/ucu_slice/6_final.gds"
