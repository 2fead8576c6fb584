# Pointer-UCU unit top level, revision A outline
include = ["signoff/ucu.limits.toml", "signoff/ucu_common.toml", "signoff/ucu_spill_bit63.toml", "signoff/ucu_fabric_reset.toml", "signoff/ucu_modes.toml", "signoff/bumps_a.toml"]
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

# Runs that preload a table entry to a count near saturation through the
# register file's model. The main bench may not reach into the design, so
# they stand in a second build of it with the loader bound in.
[[extra_bench]]
top = "ucu_tb"
files = ["tb/ucu_ref_pkg.sv", "tb/ucu_tb.sv"]
defines = ["TABLE_PRELOAD"]
timescale = "1ns/1ps"
plusargs = ["+test=saturation"]
