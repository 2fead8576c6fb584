# Timing model of the block at one corner
source $::env(FLOW_DIR)/load.tcl

# Behind a built tree the clock is propagated, so the model carries the
# tree's latency, and a routed block is timed on extracted wires
set clock_nets 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
  if {!$routed && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
  }
}
if {$clock_nets > 1} {
  set ::clock_tree_built 1
  tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
  foreach line [split $sdc_messages "\n"] {
    if {[regexp -nocase {\m(warning|error)\M} $line] && ![string match {*STA-1122*} $line]} {
      error "constraints: $line"
    }
  }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}
puts "views: $corner corner, [expr {$clock_nets > 1 ? "propagated" : "ideal"}] clock, [expr {$routed ? "extracted" : "estimated"}] wires"
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_FILE)
