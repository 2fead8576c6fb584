# Pointer-UCU unit top level, release 1.3 on revision A: the tapeout
# database of release 1.1's function, with spare cell groups and decap fill
include = ["signoff/ucu_spare.limits.toml", "signoff/ucu_common.toml", "signoff/ucu_spill_bit63.toml", "signoff/ucu_fabric_reset.toml", "signoff/ucu_modes.toml",
           "signoff/eco1_bench.toml", "signoff/bumps_a.toml"]
design = "designs/ucu_spare.json"

[vars]
layout = "build/flow/ucu_spare"

[files]
synth = "build/flow/ucu_spare/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "ucu_slice"
lef = "build/flow/ucu_slice_spare/views/ucu_slice.lef"
gds = "build/flow/ucu_slice_spare/6_final.gds"
lib = { slow = "build/flow/ucu_slice_spare/views/ucu_slice_slow.lib", typical = "build/flow/ucu_slice_spare/views/ucu_slice_typical.lib", fast = "build/flow/ucu_slice_spare/views/ucu_slice_fast.lib" }

# Release 1.1's footprint on revision A: a new netlist and tree inside the
# same outline, pins and ports, so the chip's floorplan and routing stay
[frozen]
start = "build/flow/ucu_eco1/6_final.def"
keep = ["pins", "outline", "ports"]
reason = "the tapeout database lays out release 1.1's function again, with spares and fill, in release 1.1's footprint on revision A"
