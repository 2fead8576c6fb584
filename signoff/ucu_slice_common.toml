# Pointer-UCU slice partition, the part that both outline revisions share
# Bank tables
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Spill buffer of the top, for the bench that the slice is tested in
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# Port budgets
# The top registers every slice input and output once, in the strip just north
# of the slice, so each port path has one register at either end. We split the
# 1176 ps period at the slow corner as below, with the same figure both ways,
# since the handshakes that return are as short as the data.
#
#   Top side, 470 ps (40%)              Slice side, 706 ps (60%)
#   clock to output or setup     70     uncertainty of this level        35
#   mux or enable                40     rst_n tree to every register    300
#   wire to the slice pins       70     setup                            30
#   skew between the trees      100     margin                          341
#   margin                      190
#
# rst_n comes from the last flop of the top's reset synchronizer, through its
# test-mode mux and a buffer tree across the die, which fits the same 470 ps.
# Its tree inside the slice is the longest path on the slice side, while data
# inputs reach the input skid buffer in about 150 ps.
#
# The scan chains and scan_en pass through the top unregistered, from the test
# pins on its east edge. The top's own budget is 40% of the period, and the wire
# to the farthest slice takes up to 25% more, so the slice keeps 35% at each end
# of a chain (412 ps in func, 3.5 ns in shift).
[[timing.port]]
name = ["rst_n", "in_valid", "in_data", "in_mask", "in_last", "in_ready", "sp_valid", "sp_data", "sp_last", "sp_ready",
        "dr_valid", "dr_data", "dr_last", "dr_ready", "st_ready", "st_saturated"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, so the RTL ties scan_out low"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["sp_data[37]", "sp_data[38]", "sp_data[39]", "sp_data[40]", "sp_data[41]", "sp_data[42]", "sp_data[43]",
         "sp_data[44]", "sp_data[45]", "sp_data[46]", "sp_data[47]", "sp_data[48]", "sp_data[49]", "sp_data[50]",
         "sp_data[51]", "sp_data[52]", "sp_data[53]", "sp_data[54]", "sp_data[55]", "sp_data[56]", "sp_data[57]",
         "sp_data[58]", "sp_data[59]", "sp_data[60]", "sp_data[61]", "sp_data[62]", "sp_data[63]"]
reason = "a spill word's count is that of one update, at most 16, so bits 62 to 37 of its count field are 0, and bit 63 is 0 by the word's format"
