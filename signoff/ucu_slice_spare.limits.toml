# Pointer-UCU slice partition, revision A tapeout database with spare cells: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

# Outline, revision A slice die: 131.76 x 90.72 um, cells and banks at 50% of the core at floorplan
[[goal]]
figure = "die_area_um2"
min = 11834.0
max = 12073.0
