# Pointer-UCU slice constraints (ps, fF)

# Clock
# The sign-off modes set the period before this file is read. The layout flow
# reads this file alone, with the functional period and scan_en free.
# core_period is the speed grade's core clock: 1176 ps (850 MHz) unless a
# grade's file sets it first.
if {![info exists core_period]} {
    set core_period 1176
}
if {![info exists clk_period]} {
    set clk_period $core_period
}
create_clock -name clk -period $clk_period [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The bank macros have a typical view only, so we derate them by 10% at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The top registers every slice input and output once, next to the slice's
# north edge. We give the top 470 ps of the period for its register, a mux,
# the wire to our pins and the skew between the two trees, and the slice keeps
# the rest of the period (706 ps at 850 MHz, 582 ps at 950 MHz). The numbers count from the mean clock arrival at our own
# registers, which after the tree is the reference pin that the sign-off
# helper picks at each corner.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set top_inputs [get_ports {rst_n in_valid in_data* in_mask* in_last sp_ready dr_ready}]
set_input_delay {*}$core -max 470 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs

set top_outputs [get_ports {in_ready sp_valid sp_data* sp_last dr_valid dr_data* dr_last st_ready st_saturated}]
set_output_delay {*}$core -max 470 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# Scan
# The chains pass through the top unregistered, from the test pins on the
# east edge. The top's own budget of 40% and up to 25% for that wire leave
# the slice 35% of the period at each end of a chain, and at scan_en.
set scan_budget [expr {0.65 * $clk_period}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
