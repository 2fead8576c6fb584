# Pointer-UCU top level constraints (ps, fF)

# Clocks
# The sign-off modes set the periods before this file is read. The layout flow
# reads this file alone, with the functional periods and the test pins free.
# core_period is the speed grade's core clock: 1176 ps (850 MHz) unless a
# grade's file sets it first.
if {![info exists core_period]} {
    set core_period 1176
}
if {![info exists clk_period]} {
    set clk_period $core_period
}
if {![info exists hclk_period]} {
    set hclk_period 2000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The spill SRAMs have a typical view only, so we derate them by 10% at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Every budget counts from the mean clock arrival at our own registers, which
# after the tree is the reference pin that the sign-off helper picks at each
# corner. The neighbours' registers are taken to be clocked at that same time,
# which the chip's tree sets from the insertion that our timing views give.
# A port register clocked ahead of the mean fails output hold against that pin
# and gets hold buffers in the flow. We use no virtual clock with the
# neighbours' 600 ps latency. Against our earlier mean arrival it would give
# our outputs more time and our inputs more hold margin than the
# specification's budgets allow, and the latency would have to be guessed at
# each corner.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Key inputs, north edge
set key_inputs [get_ports {key*_valid key*_data* key*_mask* key*_last}]
set_input_delay {*}$core -max 470 $key_inputs
set_input_delay {*}$core -min 0 $key_inputs
set_output_delay {*}$core -max 470 [get_ports key*_ready]
set_output_delay {*}$core -min 0 [get_ports key*_ready]

# Result bus, west edge
set result_outputs [get_ports {res_valid res_data* res_slice* res_last}]
set_output_delay {*}$core -max 590 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max 590 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]

# Spill out, south edge
set spill_outputs [get_ports {spill_valid spill_data* spill_slice* spill_last}]
set_output_delay {*}$core -max 530 $spill_outputs
set_output_delay {*}$core -min 0 $spill_outputs
set_input_delay {*}$core -max 530 [get_ports spill_ready]
set_input_delay {*}$core -min 0 [get_ports spill_ready]

# AHB-Lite, east edge
# hresetn is synchronous to hclk, so it has the same budget as the bus.
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric -max 900 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$fabric -max 900 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Test, east edge
# Chains 0 to 8 shift on clk, chain 9 on hclk.
set core_scan_in [get_ports [lmap chain {0 1 2 3 4 5 6 7 8} {string cat "scan_in\[" $chain "\]"}]]
set core_scan_out [get_ports [lmap chain {0 1 2 3 4 5 6 7 8} {string cat "scan_out\[" $chain "\]"}]]
set core_test [expr {0.4 * $clk_period}]
set fabric_test [expr {0.4 * $hclk_period}]
set_input_delay {*}$core -max $core_test $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_test $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max $fabric_test [get_ports {scan_in[9]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric -max $fabric_test [get_ports {scan_out[9]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[9]}]

# scan_en and test_mode are timed on clk alone, since nearly all their loads
# are in the core domain. Their few loads in hclk fall under the clk to hclk
# bound below. A delay on hclk too would put the whole core's scan_en tree
# under the hclk to clk bound, counted from 40% of the hclk period. test_mode is
# set before any clock runs and then stays, so it gets no outside delay.
# The shift mode bounds scan_en on its own (ucu_shift_scan_en.sdc).
if {![info exists scan_en_own_bound]} {
    set_input_delay {*}$core -max $core_test [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
}
set_input_delay {*}$core 0 [get_ports test_mode]

# Core reset
# rst_n asserts asynchronously at its synchronizers in both domains, and in
# test mode it stands in for every synchronized reset. We bound it by one
# core period from the pin, leaving out the clock tree, and cut hold, which
# has no meaning for a pin with no clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock crossings
# clk and hclk are asynchronous. Apart from the test pins, every path between
# them ends in a two-flop synchronizer, or in a payload register that its
# four-phase handshake holds steady for several cycles before it is read. One core period bounds the
# wire and logic delay on each, leaving out the trees, so the handshake
# latency stays as designed. Hold between unrelated clocks has no meaning.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
