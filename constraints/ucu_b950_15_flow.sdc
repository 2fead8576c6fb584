# Pointer-UCU top level: release 1.5's 950 MHz grade, layout flow only, read
# after ucu.sdc

# test_mode is set before any clock runs, and it only puts the reset pins in
# place of the synchronized resets. The functional mode holds it at 0, and
# the shift mode at 1 with both reset pins held inactive, so no path through
# the reset bypass is timed in either. Here it is held at 0.
set_case_analysis 0 [get_ports test_mode]

# scan_en takes the shift mode's bound (ucu_shift_scan_en.sdc), one core
# period from the pin to every SE pin, leaving out the trees, so that the
# repair brings its paths to the slices within it. The flow's timer rejects
# a delay with no clock, so the delay here counts from clk at 0, which the
# bound replaces.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
