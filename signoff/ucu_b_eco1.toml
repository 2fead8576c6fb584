# Pointer-UCU unit top level, release 1.1 on revision B: the end marker's
# spill word count, as an ECO on release 1.0's routed top
include = ["signoff/ucu_b.limits.toml", "signoff/ucu_common.toml", "signoff/ucu_spill_bit63.toml", "signoff/ucu_fabric_reset.toml", "signoff/ucu_modes.toml", "signoff/eco1_bench.toml", "signoff/bumps_b.toml", "signoff/ucu_b_eco1_common.toml"]

# Release 1.0's cells keep their places, and the pins, ports and outline
# stay. The ECO removes only the gates and buffers of the old data cones of
# the spill skid buffer's bits 15 to 0, which drive nothing once the new
# cones are in; the ECO stage lists them in its report eco_removed_cells.txt.
[frozen]
start = "build/flow/ucu_b/6_final.def"
keep = ["placement", "pins", "outline", "ports"]
except = [
  "_23232_", "_23240_", "load_slew16713", "_23256_", "_23264_", "_23272_", "load_slew16714", "_23288_",
  "_23296_", "_23304_", "_23312_", "_23319_", "_23327_", "_23335_", "_23343_", "_23350_",
  "hold22655", "hold21295", "hold22698", "hold22696", "_23270_", "_23286_", "hold21305", "hold22535",
  "_23310_", "_23318_", "_23325_", "_23333_", "hold22507", "_23349_", "_23229_", "_23230_",
  "_23238_", "_23239_", "_23248_", "_23254_", "_23255_", "_23263_", "_23262_", "_23271_",
  "_23280_", "_23287_", "_23294_", "_23295_", "_23302_", "_23303_", "_23311_", "_23317_",
  "_23326_", "_23334_", "_23341_", "_23342_", "_23348_", "_23269_", "_23285_", "_23309_",
  "_23324_", "_23332_", "_23228_", "_23237_", "_23246_", "_23247_", "_23253_", "_23261_",
  "load_slew16707", "_23279_", "_23293_", "_23301_", "_23313_", "_23314_", "_23315_", "_23316_",
  "_23340_", "_23344_", "_23345_", "_23346_", "_23347_", "_23265_", "_23266_", "_23267_",
  "_23268_", "_23281_", "_23282_", "_23283_", "_23284_", "_23305_", "_23306_", "_23307_",
  "load_slew16630", "_23320_", "_23321_", "_23322_", "_23323_", "_23328_", "_23329_", "_23330_",
  "_23331_", "_23201_", "_23210_", "_23220_", "_23227_", "_23233_", "_23234_", "_23235_",
  "_23236_", "_23245_", "_23249_", "_23250_", "_23251_", "_23252_", "_23257_", "_23258_",
  "_23259_", "_23260_", "_23278_", "_23289_", "_23290_", "_23291_", "_23292_", "_23297_",
  "_23298_", "_23299_", "_23300_", "_23336_", "_23337_", "_23338_", "_23339_", "load_slew16695",
  "load_slew16676", "load_slew16602", "load_slew16682", "load_slew16683", "_23308_", "_23241_", "_23242_", "_23243_",
  "_23244_", "_23277_", "_23273_", "_23274_", "_23275_", "_23276_",
]
reason = "the ECO removes the gates and buffers of the old data cones of the spill skid buffer's bits 15 to 0 (126 gates and 16 buffers in revision B), which drive nothing once the new cones are in"

# Size of the change. The patch's synthesized cones hold 583 gates and 64
# flops, and 64 flops at 30 sinks a leaf take 3 new leaf buffers. Repair of
# the long wires from the four spill queues to the arbiter may add up to
# 350 more cells.
[[goal]]
figure = "cells_added"
max = 1000.0

# The old cones of bits 15 to 0, and nothing else
[[goal]]
figure = "cells_removed"
max = 150.0

# Release cells stay locked
[[goal]]
figure = "cells_moved"
max = 0.0

# The nets of the new cells, the boundary nets that they join and those
# that lost loads: about 1,000 to 1,300 nets, with room for the neighbours
# that the router moves
[[goal]]
figure = "nets_rerouted"
max = 2000.0
