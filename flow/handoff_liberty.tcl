# Timing view of a routed level at one corner, for the chip
source $::env(FLOW_DIR)/load.tcl

# Routed database with its clock tree only
set clock_nets 0
set routed_nets 0
foreach net [$block getNets] {
  set kind [$net getSigType]
  if {$kind eq "CLOCK"} {
    incr clock_nets
  } elseif {$kind eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$clock_nets < 2 || $routed_nets == 0} {
  error "views: $design has $clock_nets clock nets and $routed_nets routed signal nets, so it is no routed database with a clock tree"
}

# The mode's constraints, with the clocks propagated. Two messages are
# passed. The kit's FF library lacks one arc of a few XOR and XNOR cells
# (STA-1122). At the top, the case value on each slice's scan_en stops at
# the slice's timing model (STA-3793), whose arcs hold for either value.
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(VIEW_SDC)]
foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {\m(warning|error)\M} $line] && ![regexp {STA-(1122|3793)} $line]} {
    error "constraints: $line"
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "views: clock [get_name $clock] is not propagated"
  }
}

# Extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# Insertion at the registers, as the model carries it, and the mean arrival
# at this level's own registers
report_clock_latency -include_internal_latency -digits 1
dict for {scene pins} [::clock_arrival::sinks $clock_port] {
  puts [format "views: mean %s arrival at the registers %.1f ps, %s corner" $clock_port [::clock_arrival::mean $pins] $corner]
}

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_FILE)
puts "views: $design, $corner corner, propagated clock, extracted wires"
