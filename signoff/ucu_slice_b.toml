# Pointer-UCU slice partition, revision B outline: A's netlist on a shorter die
include = ["signoff/ucu_slice_b.limits.toml", "signoff/ucu_slice_common.toml", "signoff/ucu_slice_modes.toml"]
design = "designs/ucu_slice.json"

[files]
synth = "build/flow/ucu_slice_b/1_synth.v"
def = "build/flow/ucu_slice_b/6_final.def"
gds = "build/flow/ucu_slice_b/6_final.gds"

# Revision B lays out A's synthesized netlist with A's scan chains, so only
# sizing, buffering and repair may differ from A's final layout. The slice's
# pins keep their shapes measured from the north-west corner, which the
# project's pin comparison checks; in B's own frame they lie 9.72 um lower.
[frozen]
start = "build/flow/ucu_slice/6_final.def"
keep = ["logic", "ports", "pin_order"]
reason = "revision B is the netlist of revision A on a die whose south edge moved north"
