# New routes of the nets that release 1.4's change touched, on release
# 1.3's routed top, with every other wire left to the router's repair alone
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

set file [open $results/reports/eco2_touched_nets.txt]
set touched [split [string trim [read $file]] "\n"]
close $file

# The incremental global route takes up the nets whose pins change while it
# is open, so each touched net loses its wires and has one pin joined again.
# A spare's tie net and cells are marked do-not-touch, which the join
# refuses, so their marks come off for it and go back.
global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: touched net $name is missing"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  set marks [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch [lindex $marks 0]
  $inst setDoNotTouch [lindex $marks 1]
}
global_route -end_incremental -congestion_report_file $results/reports/${stage}_congestion.rpt
puts "eco: [llength $touched] nets to route"

detailed_route -output_drc $results/reports/${stage}_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set violations [count_route_violations $results/reports/${stage}_drc.rpt]
puts "eco: $violations violations of the router's rules"

# The marks stand as the edit stage left them
set file [open $results/reports/spare_marks.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line kind name mark
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    set object [expr {$kind eq "inst" ? [$block findInst [string map {[ \\[ ] \\]} $name]] : [$block findNet [string map {[ \\[ ] \\]} $name]]}]
  }
  if {$object eq "NULL" || [$object isDoNotTouch] != $mark} {
    error "eco: the mark of $kind $name changed while routing"
  }
}

check_macros
check_supplies
check_routed_endpoints
save_stage

# Timing on extracted wires of the changed paths
source $::env(FLOW_DIR)/eco2_paths.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_corners
report_changed_paths $results/reports/${stage}_paths.txt
