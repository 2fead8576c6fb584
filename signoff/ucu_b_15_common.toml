# Pointer-UCU unit top level, release 1.5 on revision B: the parts that its
# two configurations share
design = "designs/ucu_15.json"

[vars]
layout = "build/flow/ucu_b_15"

[files]
synth = "build/flow/ucu_b_15/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "ucu_slice"
lef = "build/flow/ucu_slice_b_15/views/ucu_slice.lef"
gds = "build/flow/ucu_slice_b_15/6_final.gds"
lib = { slow = "build/flow/ucu_slice_b_15/views/ucu_slice_slow.lib", typical = "build/flow/ucu_slice_b_15/views/ucu_slice_typical.lib", fast = "build/flow/ucu_slice_b_15/views/ucu_slice_fast.lib" }
