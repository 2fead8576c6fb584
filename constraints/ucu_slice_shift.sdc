# Pointer-UCU slice, scan shift mode (read before ucu_slice.sdc)

set clk_period 10000

# scan_en stays free, and no SE pin is held. The timer passes no clock
# through a clock gate whose SE is held at 1, and a held scan_en has no
# paths of its own. Free, it is timed into every SE pin at the test clock,
# and every gated register is clocked.

# The top holds its reset pins inactive while shifting, and its reset
# bypass passes that level on to the slice
set_case_analysis 1 [get_ports rst_n]
