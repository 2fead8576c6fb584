# Pointer-UCU slice partition, release 1.3 on revision B: the parts that its
# two configurations share
design = "designs/ucu_slice_spare.json"

[files]
synth = "build/flow/ucu_slice_b_spare/1_synth.v"
def = "build/flow/ucu_slice_b_spare/6_final.def"
gds = "build/flow/ucu_slice_b_spare/6_final.gds"
