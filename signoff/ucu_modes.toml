# Pointer-UCU unit top level: the modes of releases 1.0 and 1.1 (850 MHz)
[[mode]]
name = "func"
sdc = ["constraints/ucu_func.sdc", "constraints/ucu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ucu_shift.sdc", "constraints/ucu.sdc", "constraints/ucu_shift_scan_en.sdc"]
