# Pointer-UCU slice partition, release 1.5 on revision B: the parts that its
# two configurations share
design = "designs/ucu_slice_15.json"

[files]
synth = "build/flow/ucu_slice_b_15/1_synth.v"
def = "build/flow/ucu_slice_b_15/6_final.def"
gds = "build/flow/ucu_slice_b_15/6_final.gds"
