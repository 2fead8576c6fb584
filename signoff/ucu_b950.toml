# Pointer-UCU unit top level, release 1.2: the 950 MHz grade on the revision
# B outline, a new synthesis of release 1.1's RTL laid out again
include = ["signoff/ucu_b950.limits.toml", "signoff/ucu_common.toml", "signoff/ucu_spill_bit63.toml", "signoff/eco1_bench.toml", "signoff/bumps_b.toml"]
design = "designs/ucu_b950.json"

[vars]
layout = "build/flow/ucu_b950"

[files]
synth = "build/flow/ucu_b950/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The grade's slices, hardened on their own
[[macro]]
name = "ucu_slice"
lef = "build/flow/ucu_slice_b950/views/ucu_slice.lef"
gds = "build/flow/ucu_slice_b950/6_final.gds"
lib = { slow = "build/flow/ucu_slice_b950/views/ucu_slice_slow.lib", typical = "build/flow/ucu_slice_b950/views/ucu_slice_typical.lib", fast = "build/flow/ucu_slice_b950/views/ucu_slice_fast.lib" }

# The grade's file sets the core period, then each mode's file and the
# top's constraints follow
[[mode]]
name = "func"
sdc = ["constraints/grade_950.sdc", "constraints/ucu_func.sdc", "constraints/ucu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_950.sdc", "constraints/ucu_shift.sdc", "constraints/ucu.sdc", "constraints/ucu_shift_scan_en.sdc"]

# The grade has release 1.1's footprint on revision B: a new netlist and
# tree inside the same outline, pins and ports, so the chip's floorplan and
# routing stay as they are
[frozen]
start = "build/flow/ucu_b_eco1/6_final.def"
keep = ["pins", "outline", "ports"]
reason = "the 950 MHz grade is a new layout of release 1.1's function in release 1.1's footprint on revision B"

# The grade registers hresetn on hclk before the core's synchronizer
# (eco/grade950_rtl.patch), so the fabric reset crosses from that register
[[crossing]]
scheme = "synchroniser"
from = ["hresetn_edge"]
to = ["u_fabric_reset_sync.*"]
reason = "the fabric reset, registered on hclk at the east edge, reaches the core domain through a two-flop synchronizer, to hold the handshake idle"
