# Pointer-UCU unit top level, revision B outline: A's netlist on a shorter die
include = ["signoff/ucu_b.limits.toml", "signoff/ucu_common.toml", "signoff/ucu_spill_bit63.toml", "signoff/ucu_fabric_reset.toml", "signoff/ucu_modes.toml", "signoff/bumps_b.toml"]
design = "designs/ucu.json"

[vars]
layout = "build/flow/ucu_b"

[files]
synth = "build/flow/ucu_b/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Slices of revision B, hardened on their own
[[macro]]
name = "ucu_slice"
lef = "build/flow/ucu_slice_b/views/ucu_slice.lef"
gds = "build/flow/ucu_slice_b/6_final.gds"
lib = { slow = "build/flow/ucu_slice_b/views/ucu_slice_slow.lib", typical = "build/flow/ucu_slice_b/views/ucu_slice_typical.lib", fast = "build/flow/ucu_slice_b/views/ucu_slice_fast.lib" }

# Revision B lays out A's synthesized netlist with A's scan chains in A's
# coordinate frame, so only sizing, buffering and repair may differ, and the
# pins keep their shapes but for the spill port, which moves with the south edge.
[frozen]
start = "build/flow/ucu/6_final.def"
keep = ["logic", "ports", "pin_order", "pins"]
except = ["spill_*"]
reason = "revision B is the netlist of revision A on a die whose south edge moved north, taking the spill port with it"

# Runs that preload a table entry to a count near saturation through the
# register file's model. The main bench may not reach into the design, so
# they stand in a second build of it with the loader bound in.
[[extra_bench]]
top = "ucu_tb"
files = ["tb/ucu_ref_pkg.sv", "tb/ucu_tb.sv"]
defines = ["TABLE_PRELOAD"]
timescale = "1ns/1ps"
plusargs = ["+test=saturation"]
