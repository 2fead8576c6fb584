# Pointer-UCU slice, functional mode (read before ucu_slice.sdc)

if {![info exists core_period]} {
    set core_period 1176
}
set clk_period $core_period

# Scan is off in functional operation, so every clock gate follows its
# functional enable and every flop takes its data input
set_case_analysis 0 [get_ports scan_en]
