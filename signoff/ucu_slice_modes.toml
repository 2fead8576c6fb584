# Pointer-UCU slice partition: the modes of releases 1.0 and 1.1 (850 MHz)
[[mode]]
name = "func"
sdc = ["constraints/ucu_slice_func.sdc", "constraints/ucu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ucu_slice_shift.sdc", "constraints/ucu_slice.sdc"]
