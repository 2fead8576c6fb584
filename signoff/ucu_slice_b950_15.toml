# Pointer-UCU slice partition, release 1.5's 950 MHz grade on the revision B
# outline: release 1.1's function with six-entry spill queues, laid out again
include = ["signoff/ucu_slice_b950.limits.toml", "signoff/ucu_slice_common.toml"]
design = "designs/ucu_slice_b950_15.json"

[files]
synth = "build/flow/ucu_slice_b950_15/1_synth.v"
def = "build/flow/ucu_slice_b950_15/6_final.def"
gds = "build/flow/ucu_slice_b950_15/6_final.gds"

# The grade's file sets the core period, then each mode's file and the
# slice's constraints follow
[[mode]]
name = "func"
sdc = ["constraints/grade_950.sdc", "constraints/ucu_slice_func.sdc", "constraints/ucu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_950.sdc", "constraints/ucu_slice_shift.sdc", "constraints/ucu_slice.sdc"]

# The outline and pins of the grade's slice that it replaces
[frozen]
start = "build/flow/ucu_slice_b950/6_final.def"
keep = ["pins", "outline", "ports"]
reason = "release 1.5 lays out the grade's slice again with a sixth spill queue entry a bank, in release 1.2's outline and pins"
