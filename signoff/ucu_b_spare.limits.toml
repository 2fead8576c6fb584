# Pointer-UCU unit top level, revision B tapeout database with spare cells: the specification's limits
kind = "block"
kit = "asap7"
cells = 26000

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["key*_valid", "key*_data", "key*_mask", "key*_last", "key*_ready"]
modes = ["func", "shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["res_valid", "res_data", "res_slice", "res_last", "res_ready"]
modes = ["func", "shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = ["spill_valid", "spill_data", "spill_slice", "spill_last", "spill_ready"]
modes = ["func", "shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["func", "shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

[[goal]]
figure = "bench_vectors_per_cycle"
min = 1.0

# Outline, revision B unit die: the revision A die with its south edge 9.72 um further north, 568.51 x 126.00 um
[[goal]]
figure = "die_area_um2"
min = 70200.0
max = 73065.0
