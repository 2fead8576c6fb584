# Pointer-UCU top level, scan shift mode: scan_en (read after ucu.sdc)

# scan_en is free in shift and reaches scan flops and clock gates in both
# clock domains. Timed on one clock, its loads in the other domain would be
# crossings counted from 40% of the test period. We bound its setup as the
# core reset's, by one core period from the pin to every SE pin, leaving
# out the trees.
set_input_delay -max 0 [get_ports scan_en]
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]

# Hold is timed within each domain from its own clock. Hold between the
# clocks is cut in ucu.sdc.
set_input_delay {*}$core -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
