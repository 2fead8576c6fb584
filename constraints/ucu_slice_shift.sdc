# Pointer-UCU slice, scan shift mode (read before ucu_slice.sdc)

set clk_period 10000

# Shift holds scan_en at 1, which opens every clock gate and selects each
# flop's scan input
set_case_analysis 1 [get_ports scan_en]

# The top holds its reset pins inactive while shifting, and its reset
# bypass passes that level on to the slice
set_case_analysis 1 [get_ports rst_n]
