# Pointer-UCU unit top level, release 1.4 on revision B: the end marker's
# flag and the ID's stepping 2, as a metal-only ECO on release 1.3's
# tapeout top
include = ["signoff/ucu_b_spare.limits.toml", "signoff/ucu_common.toml", "signoff/ucu_fabric_reset.toml", "signoff/ucu_modes.toml",
           "signoff/eco2_bench.toml", "signoff/bumps_b.toml", "signoff/ucu_b_eco2_common.toml"]

# Only metal and via layers change, as in revision A
[frozen]
start = "build/flow/ucu_b_spare/6_final.def"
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

# The change touches 12 nets. The marker's net runs down the centre channel,
# where the router moved 61 neighbours in the development run, three clock
# leaf nets among them; this leaves room for a few more.
[[goal]]
figure = "nets_rerouted"
max = 100.0
