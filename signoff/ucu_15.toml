# Pointer-UCU unit top level, release 1.5 on revision A: release 1.4's
# function with six-entry spill queues, laid out again with spare cell
# groups and decap fill
include = ["signoff/ucu_spare.limits.toml", "signoff/ucu_common.toml", "signoff/ucu_fabric_reset.toml", "signoff/ucu_modes.toml",
           "signoff/r15_bench.toml", "signoff/spill_rate_bench.toml", "signoff/bumps_a.toml"]
design = "designs/ucu_15.json"

[vars]
layout = "build/flow/ucu_15"

[files]
synth = "build/flow/ucu_15/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "ucu_slice"
lef = "build/flow/ucu_slice_15/views/ucu_slice.lef"
gds = "build/flow/ucu_slice_15/6_final.gds"
lib = { slow = "build/flow/ucu_slice_15/views/ucu_slice_slow.lib", typical = "build/flow/ucu_slice_15/views/ucu_slice_typical.lib", fast = "build/flow/ucu_slice_15/views/ucu_slice_fast.lib" }

# The footprint of the tops that it replaces, so the chip's floorplan and
# routing stay
[frozen]
start = "build/flow/ucu_spare/6_final.def"
keep = ["pins", "outline", "ports"]
reason = "release 1.5 lays out release 1.4's function again, with spares and fill, in the footprint of releases 1.1 to 1.4 on revision A"
