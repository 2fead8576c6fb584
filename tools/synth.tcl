# Synthesis of one level at the slow corner
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# Libraries
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -per_port

# Register names stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules that keep their borders
foreach module $::env(SYNTH_KEPT_MODULES) {
  set_keep_hierarchy -ports $module
}

# Sources
set rtl_options [list -top $::env(SYNTH_TOP)]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
foreach define $::env(SYNTH_DEFINES) {
  lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

# Reports
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate > $reports/estimate.txt

# Threshold mix by cell count, macros and hardened blocks left out
set counts [dict create R 0 L 0 SL 0]
set channel [open $reports/cells.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count vt]} {
    dict incr counts $vt $count
  }
}
close $channel
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set channel [open $reports/vt_mix.txt w]
foreach vt {R L SL} {
  set count [dict get $counts $vt]
  puts $channel [format "%-3s %7d %6.1f%%" ${vt}VT $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts $channel [format "all %7d" $total]
close $channel

write_netlist $::env(SYNTH_NETLIST)
