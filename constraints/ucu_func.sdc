# Pointer-UCU top level, functional mode (read before ucu.sdc)

if {![info exists core_period]} {
    set core_period 1176
}
set clk_period $core_period
set hclk_period 2000

# Scan and test mode are off in functional operation. Holding test_mode also
# keeps the reset pins away from the registers, so the crossing analysis sees
# them only through their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
