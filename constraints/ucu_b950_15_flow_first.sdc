# Pointer-UCU top level: release 1.5's 950 MHz grade, layout flow only, read
# before ucu.sdc

# scan_en takes the shift mode's bound in the flow (ucu_shift_scan_en.sdc)
set scan_en_own_bound 1
