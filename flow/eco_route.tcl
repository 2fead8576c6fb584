# Routes of the touched nets alone, on the routed release database, and a
# repair round on extracted wires where the new logic misses
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_common.tcl

set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
mark_release_cells [read_names $results/reports/eco_new_cells_placed.txt]

# The incremental global route takes up the nets whose pins change while it
# is open, so each net loses its wires and has one pin joined again
proc route_nets {names} {
  global block results stage min_routing_layer max_routing_layer
  global_route -start_incremental
  set wired 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name to route is missing"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wired
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -congestion_report_file $results/reports/${stage}_congestion.rpt
  puts "eco: [llength $names] nets to route, $wired of them had wires"
  detailed_route -output_drc $results/reports/${stage}_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  set violations [count_route_violations $results/reports/${stage}_drc.rpt]
  puts "eco: $violations violations of the router's rules"
}

# Worst slack of the paths through the new cells
proc new_logic_slack {scene delay} {
  set pins [get_pins -of_objects [get_cells [lmap inst [new_cells] {$inst getName}]]]
  set paths [find_timing_paths -scenes $scene -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "eco: no $delay path through the new cells at $scene"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

proc report_new_logic {} {
  global results stage
  foreach scene {slow fast} delay {max min} {
    puts [format "eco: %s %s slack through the new cells %.1f ps" $scene $delay [new_logic_slack $scene $delay]]
  }
  foreach scene {slow fast} {
    set pins [get_pins -of_objects [get_cells [lmap inst [new_cells] {$inst getName}]]]
    report_checks -scenes $scene -path_delay max -through $pins -group_path_count 5 \
      -format full_clock_expanded > $results/reports/${stage}_${scene}_setup.txt
    report_checks -scenes $scene -path_delay min -through $pins -group_path_count 5 \
      -format full_clock_expanded > $results/reports/${stage}_${scene}_hold.txt
  }
}

set touched [dict create]
foreach name [read_names $results/reports/eco_touched_nets_placed.txt] {
  dict set touched $name 1
}
route_nets [dict keys $touched]
write_db $results/${stage}_first.odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_corners
report_new_logic

# On the placement's estimate the new logic met its margin, but the routed
# wires of the long paths from the spill queues can miss: one more round
# of repair on extracted wires, and the changed nets routed again
if {[new_logic_slack slow max] < $eco_routed_setup_margin || [new_logic_slack fast min] < $hold_margin} {
  repair_new_cells $touched $eco_routed_setup_margin $hold_margin
  route_nets [nets_to_route $touched]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  report_corners
  report_new_logic
}
write_names $results/reports/eco_new_cells_routed.txt [lmap inst [new_cells] {$inst getName}]

check_macros
check_supplies
check_routed_endpoints
save_stage
