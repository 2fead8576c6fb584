# Pointer-UCU unit top level, the part that both outline revisions share

# Bank tables inside the slices
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Spill buffer
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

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
