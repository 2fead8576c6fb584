# Pointer-UCU slice, functional mode (read before ucu_slice.sdc)

set clk_period 1176

# Scan is off in functional operation, so every clock gate follows its
# functional enable and every flop takes its data input
set_case_analysis 0 [get_ports scan_en]
