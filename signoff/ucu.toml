# Pointer-UCU unit top level, revision A outline
include = ["signoff/ucu.limits.toml", "signoff/ucu_common.toml", "signoff/bumps_a.toml"]
design = "designs/ucu.json"

# A trial layout can be judged from another folder with -D layout=FOLDER
[vars]
layout = "build/flow/ucu"

[files]
synth = "build/flow/ucu/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Slices, hardened on their own
[[macro]]
name = "ucu_slice"
lef = "build/flow/ucu_slice/views/ucu_slice.lef"
gds = "build/flow/ucu_slice/6_final.gds"
lib = { slow = "build/flow/ucu_slice/views/ucu_slice_slow.lib", typical = "build/flow/ucu_slice/views/ucu_slice_typical.lib", fast = "build/flow/ucu_slice/views/ucu_slice_fast.lib" }
