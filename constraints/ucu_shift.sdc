# Pointer-UCU top level, scan shift mode (read before ucu.sdc)

set clk_period 10000
set hclk_period 10000

# scan_en stays free, and no SE pin is held. The timer passes no clock
# through a clock gate whose SE is held at 1, and a held scan_en has no
# paths of its own. Its delays and bound follow ucu.sdc, in
# ucu_shift_scan_en.sdc, in place of those that ucu.sdc gives it.
set scan_en_own_bound 1

# Shift holds test_mode at 1, which puts the reset pins in place of the
# synchronized resets
set_case_analysis 1 [get_ports test_mode]

# Both resets are held inactive while shifting, so no register is cleared
# under the chains
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]
