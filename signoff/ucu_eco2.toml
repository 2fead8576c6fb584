# Pointer-UCU unit top level, release 1.4 on revision A: the end marker's
# flag in spill_data[63] and the ID's stepping 2, as a metal-only ECO on
# release 1.3's tapeout top
include = ["signoff/ucu_spare.limits.toml", "signoff/ucu_common.toml", "signoff/ucu_fabric_reset.toml", "signoff/ucu_modes.toml",
           "signoff/eco2_bench.toml", "signoff/bumps_a.toml"]
design = "designs/ucu_eco2.json"

[vars]
layout = "build/flow/ucu_eco2"

[files]
synth = "build/flow/ucu_eco2/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "ucu_slice"
lef = "build/flow/ucu_slice_spare/views/ucu_slice.lef"
gds = "build/flow/ucu_slice_spare/6_final.gds"
lib = { slow = "build/flow/ucu_slice_spare/views/ucu_slice_slow.lib", typical = "build/flow/ucu_slice_spare/views/ucu_slice_typical.lib", fast = "build/flow/ucu_slice_spare/views/ucu_slice_fast.lib" }

# Only metal and via layers change: release 1.3's cells and fill keep their
# places and sizes, and the layers above the top's routing keep every shape
[frozen]
start = "build/flow/ucu_spare/6_final.def"
keep = ["base_layers", "pins", "outline", "ports"]
layers = ["M8", "V7", "M9", "V8"]
reason = "the next stepping changes only the metal and via masks, wiring release 1.3's spare cells into the spill port's bit 63 and the read data register's bits 0 and 1"

[[goal]]
figure = "cells_added"
max = 0.0

# The port's tie cell stays in place but drives nothing once spill_data[63]
# takes the marker, so the netlist no longer holds it
[[goal]]
figure = "cells_removed"
max = 1.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "cells_resized"
max = 0.0

# The change touches 12 nets; the router moved one neighbour in the
# development run, so this leaves room for a few more
[[goal]]
figure = "nets_rerouted"
max = 30.0
