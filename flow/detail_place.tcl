# Repair of slews, loads, fan-out and setup, then legal placement
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/${stage}_limits.txt

# Placed cells without taps and macros, by threshold flavour
set counts [dict create R 0 L 0 SL 0 other 0]
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  incr placed
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set report [open $results/reports/${stage}_cells.txt w]
puts $report "placed cells $placed (taps and macros left out)"
foreach flavour {R L SL} {
  puts $report [format "%-4s %7d %5.1f%%" ${flavour}VT [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $placed}]]
}
close $report
puts [read [open $results/reports/${stage}_cells.txt]]

check_macros
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_endpoints
save_stage
