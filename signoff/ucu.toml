# Pointer-UCU unit top level, revision A outline
include = "signoff/ucu.limits.toml"
design = "designs/ucu.json"

[files]
synth = "build/flow/ucu/1_synth.v"
def = "build/flow/ucu/6_final.def"
gds = "build/flow/ucu/6_final.gds"

# Slices, hardened on their own
[[macro]]
name = "ucu_slice"
lef = "build/flow/ucu_slice/views/ucu_slice.lef"
gds = "build/flow/ucu_slice/6_final.gds"
lib = { slow = "build/flow/ucu_slice/views/ucu_slice_slow.lib", typical = "build/flow/ucu_slice/views/ucu_slice_typical.lib", fast = "build/flow/ucu_slice/views/ucu_slice_fast.lib" }

# Bank tables inside the slices
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Spill buffer
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ucu_func.sdc", "constraints/ucu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ucu_shift.sdc", "constraints/ucu.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, so the RTL ties the top's own scan_out bits low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin asserts asynchronously at the first two stages of its synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_fabric_reset_sync.*"]
reason = "the fabric reset is synchronous to hclk and reaches the core domain through a two-flop synchronizer, to hold the handshake idle; in the hclk domain it is the registers' own synchronous reset, timed as an AHB input"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
reason = "four-phase request from the register port into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_stats.acknowledge"]
reason = "four-phase acknowledge from the core domain back to the register port"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_write", "u_regs.request_index", "u_regs.request_command"]
reason = "request payload, loaded as the request rises and held until the acknowledge is seen, read only on the synchronized rising request"

[[crossing]]
scheme = "qualified"
from = ["u_stats.snapshot"]
reason = "snapshot of a counter, loaded before the acknowledge rises and held until the next request, read only on the synchronized acknowledge"

# Status
[[crossing]]
scheme = "synchroniser"
from = ["u_stats.core_ready"]
reason = "tables cleared in every slice, a register of the core domain, seen by the register port through a two-flop synchronizer"

# Inputs that the register port doesn't read
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]",
         "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]",
         "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]",
         "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "a subordinate treats NONSEQ and SEQ transfers alike, so htrans[0] is not needed, and COMMAND, the only writable register, has two bits"

# Bumps
# The processor feeds the unit from bumps, one per rail every 50 um, each a
# 16 um pad on an M9 strap. Every M9 strap of a rail carries one bump over
# the slices' bank rows (y = 17 um) and two more at 50 um steps north, and a
# pad is taken as three feed points, at its centre and 8 um either side.
[power]
sources.VDD = [
  ["M9", 12.28, 9.0], ["M9", 12.28, 17.0], ["M9", 12.28, 25.0], ["M9", 12.28, 59.0], ["M9", 12.28, 67.0], ["M9", 12.28, 75.0],
  ["M9", 12.28, 109.0], ["M9", 12.28, 117.0], ["M9", 12.28, 125.0], ["M9", 62.28, 9.0], ["M9", 62.28, 17.0], ["M9", 62.28, 25.0],
  ["M9", 62.28, 59.0], ["M9", 62.28, 67.0], ["M9", 62.28, 75.0], ["M9", 62.28, 109.0], ["M9", 62.28, 117.0], ["M9", 62.28, 125.0],
  ["M9", 112.28, 9.0], ["M9", 112.28, 17.0], ["M9", 112.28, 25.0], ["M9", 112.28, 59.0], ["M9", 112.28, 67.0], ["M9", 112.28, 75.0],
  ["M9", 112.28, 109.0], ["M9", 112.28, 117.0], ["M9", 112.28, 125.0], ["M9", 162.28, 9.0], ["M9", 162.28, 17.0], ["M9", 162.28, 25.0],
  ["M9", 162.28, 59.0], ["M9", 162.28, 67.0], ["M9", 162.28, 75.0], ["M9", 162.28, 109.0], ["M9", 162.28, 117.0], ["M9", 162.28, 125.0],
  ["M9", 212.28, 9.0], ["M9", 212.28, 17.0], ["M9", 212.28, 25.0], ["M9", 212.28, 59.0], ["M9", 212.28, 67.0], ["M9", 212.28, 75.0],
  ["M9", 212.28, 109.0], ["M9", 212.28, 117.0], ["M9", 212.28, 125.0], ["M9", 262.28, 9.0], ["M9", 262.28, 17.0], ["M9", 262.28, 25.0],
  ["M9", 262.28, 59.0], ["M9", 262.28, 67.0], ["M9", 262.28, 75.0], ["M9", 262.28, 109.0], ["M9", 262.28, 117.0], ["M9", 262.28, 125.0],
  ["M9", 312.28, 9.0], ["M9", 312.28, 17.0], ["M9", 312.28, 25.0], ["M9", 312.28, 59.0], ["M9", 312.28, 67.0], ["M9", 312.28, 75.0],
  ["M9", 312.28, 109.0], ["M9", 312.28, 117.0], ["M9", 312.28, 125.0], ["M9", 362.28, 9.0], ["M9", 362.28, 17.0], ["M9", 362.28, 25.0],
  ["M9", 362.28, 59.0], ["M9", 362.28, 67.0], ["M9", 362.28, 75.0], ["M9", 362.28, 109.0], ["M9", 362.28, 117.0], ["M9", 362.28, 125.0],
  ["M9", 412.28, 9.0], ["M9", 412.28, 17.0], ["M9", 412.28, 25.0], ["M9", 412.28, 59.0], ["M9", 412.28, 67.0], ["M9", 412.28, 75.0],
  ["M9", 412.28, 109.0], ["M9", 412.28, 117.0], ["M9", 412.28, 125.0], ["M9", 462.28, 9.0], ["M9", 462.28, 17.0], ["M9", 462.28, 25.0],
  ["M9", 462.28, 59.0], ["M9", 462.28, 67.0], ["M9", 462.28, 75.0], ["M9", 462.28, 109.0], ["M9", 462.28, 117.0], ["M9", 462.28, 125.0],
  ["M9", 512.28, 9.0], ["M9", 512.28, 17.0], ["M9", 512.28, 25.0], ["M9", 512.28, 59.0], ["M9", 512.28, 67.0], ["M9", 512.28, 75.0],
  ["M9", 512.28, 109.0], ["M9", 512.28, 117.0], ["M9", 512.28, 125.0], ["M9", 562.28, 9.0], ["M9", 562.28, 17.0], ["M9", 562.28, 25.0],
  ["M9", 562.28, 59.0], ["M9", 562.28, 67.0], ["M9", 562.28, 75.0], ["M9", 562.28, 109.0], ["M9", 562.28, 117.0], ["M9", 562.28, 125.0],
]
sources.VSS = [
  ["M9", 9.08, 9.0], ["M9", 9.08, 17.0], ["M9", 9.08, 25.0], ["M9", 9.08, 59.0], ["M9", 9.08, 67.0], ["M9", 9.08, 75.0],
  ["M9", 9.08, 109.0], ["M9", 9.08, 117.0], ["M9", 9.08, 125.0], ["M9", 59.08, 9.0], ["M9", 59.08, 17.0], ["M9", 59.08, 25.0],
  ["M9", 59.08, 59.0], ["M9", 59.08, 67.0], ["M9", 59.08, 75.0], ["M9", 59.08, 109.0], ["M9", 59.08, 117.0], ["M9", 59.08, 125.0],
  ["M9", 109.08, 9.0], ["M9", 109.08, 17.0], ["M9", 109.08, 25.0], ["M9", 109.08, 59.0], ["M9", 109.08, 67.0], ["M9", 109.08, 75.0],
  ["M9", 109.08, 109.0], ["M9", 109.08, 117.0], ["M9", 109.08, 125.0], ["M9", 159.08, 9.0], ["M9", 159.08, 17.0], ["M9", 159.08, 25.0],
  ["M9", 159.08, 59.0], ["M9", 159.08, 67.0], ["M9", 159.08, 75.0], ["M9", 159.08, 109.0], ["M9", 159.08, 117.0], ["M9", 159.08, 125.0],
  ["M9", 209.08, 9.0], ["M9", 209.08, 17.0], ["M9", 209.08, 25.0], ["M9", 209.08, 59.0], ["M9", 209.08, 67.0], ["M9", 209.08, 75.0],
  ["M9", 209.08, 109.0], ["M9", 209.08, 117.0], ["M9", 209.08, 125.0], ["M9", 259.08, 9.0], ["M9", 259.08, 17.0], ["M9", 259.08, 25.0],
  ["M9", 259.08, 59.0], ["M9", 259.08, 67.0], ["M9", 259.08, 75.0], ["M9", 259.08, 109.0], ["M9", 259.08, 117.0], ["M9", 259.08, 125.0],
  ["M9", 309.08, 9.0], ["M9", 309.08, 17.0], ["M9", 309.08, 25.0], ["M9", 309.08, 59.0], ["M9", 309.08, 67.0], ["M9", 309.08, 75.0],
  ["M9", 309.08, 109.0], ["M9", 309.08, 117.0], ["M9", 309.08, 125.0], ["M9", 359.08, 9.0], ["M9", 359.08, 17.0], ["M9", 359.08, 25.0],
  ["M9", 359.08, 59.0], ["M9", 359.08, 67.0], ["M9", 359.08, 75.0], ["M9", 359.08, 109.0], ["M9", 359.08, 117.0], ["M9", 359.08, 125.0],
  ["M9", 409.08, 9.0], ["M9", 409.08, 17.0], ["M9", 409.08, 25.0], ["M9", 409.08, 59.0], ["M9", 409.08, 67.0], ["M9", 409.08, 75.0],
  ["M9", 409.08, 109.0], ["M9", 409.08, 117.0], ["M9", 409.08, 125.0], ["M9", 459.08, 9.0], ["M9", 459.08, 17.0], ["M9", 459.08, 25.0],
  ["M9", 459.08, 59.0], ["M9", 459.08, 67.0], ["M9", 459.08, 75.0], ["M9", 459.08, 109.0], ["M9", 459.08, 117.0], ["M9", 459.08, 125.0],
  ["M9", 509.08, 9.0], ["M9", 509.08, 17.0], ["M9", 509.08, 25.0], ["M9", 509.08, 59.0], ["M9", 509.08, 67.0], ["M9", 509.08, 75.0],
  ["M9", 509.08, 109.0], ["M9", 509.08, 117.0], ["M9", 509.08, 125.0], ["M9", 559.08, 9.0], ["M9", 559.08, 17.0], ["M9", 559.08, 25.0],
  ["M9", 559.08, 59.0], ["M9", 559.08, 67.0], ["M9", 559.08, 75.0], ["M9", 559.08, 109.0], ["M9", 559.08, 117.0], ["M9", 559.08, 125.0],
]

# Constant outputs
[[allow]]
what = "constant_output"
names = ["spill_data[63]"]
reason = "bit 63 of a spill word is 0 by the word's format, and the end marker's data is 0 too"
