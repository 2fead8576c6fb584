# Pointer-UCU slice partition, 950 MHz grade on the revision B outline: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000

[timing]
max_delay_ns = 1.052

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.052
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
# 3 mW per active SRAM at 850 MHz, scaled to 950 MHz and rounded up
macro_mw = { fakeregfile_128x64 = 3.4 }

# Outline, revision B slice die: 131.76 x 81.00 um, cells and banks at 56% of the core at floorplan
[[goal]]
figure = "die_area_um2"
min = 10566.0
max = 10779.0
