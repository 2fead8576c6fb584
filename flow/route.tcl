# Global routing with repair, or detailed routing with antenna repair
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer

if {$stage eq "5_1_global_route"} {
  foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -congestion_report_file $results/reports/${stage}_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_corners

  # Repair on the routes' parasitics, rerouting what moved
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  global_route -end_incremental -congestion_report_file $results/reports/${stage}_congestion_repaired.rpt
  check_placement -verbose

  estimate_parasitics -global_routing
  report_corners
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/${stage}_limits.txt
  check_macros
  check_supplies
  check_routed_endpoints
  save_stage
} else {
  # Detailed routing
  detailed_route -output_drc $results/reports/${stage}_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

  # The kit's LEF has no antenna rules, so the check finds nothing today; a
  # rule that appears gets bridges on the upper layers and a second route
  set antennas [check_antennas -report_file $results/reports/${stage}_antennas.txt]
  if {$antennas} {
    repair_antennas "" -jumper_only
    detailed_route -output_drc $results/reports/${stage}_drc.rpt \
      -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
    set antennas [check_antennas -report_file $results/reports/${stage}_antennas.txt]
  }
  puts "route: $antennas antenna violations"

  set violations [count_route_violations $results/reports/${stage}_drc.rpt]
  puts "route: $violations violations of the router's rules"
  set faults [check_wiring]
  puts "route: $faults wiring faults"

  check_macros
  check_supplies
  check_routed_endpoints
  save_stage

  # Timing on extracted wires, after the database is written, since
  # extraction drops the router's patches
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  report_corners
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/${stage}_limits.txt
}
