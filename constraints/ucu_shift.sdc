# Pointer-UCU top level, scan shift mode (read before ucu.sdc)

set clk_period 10000
set hclk_period 10000

# Shift holds scan_en at 1, which opens every clock gate and selects each
# flop's scan input, and test_mode at 1, which puts the reset pins in place
# of the synchronized resets
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Both resets are held inactive while shifting, so no register is cleared
# under the chains
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]
