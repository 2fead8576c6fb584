# Fill, supplies and the final database, DEF and netlist
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

set ::clock_tree_built 1
read_constraints

# Filler cells in every gap of the rows; the taps stay where they are
filler_placement $filler_cells
global_connect
check_placement -verbose

set fillers 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0} {
    incr fillers
  }
}
puts "finish: $fillers filler cells"
report_design_area

set violations [count_route_violations $results/reports/${stage}_drc.rpt]
puts "finish: $violations violations of the router's rules"

check_macros
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_routed_endpoints
save_stage
write_verilog $results/$stage.v

# Outline and signal pins, for the other outline revision
set report [open $results/reports/pins.txt w]
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $report "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $report "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $report

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_corners
# Mean clock arrival at the registers, for the top to align the block to
set report [open $results/reports/clock_mean.txt w]
dict for {scene pins} [::clock_arrival::sinks $clock_port] {
  puts $report [format "%s %.2f" $scene [::clock_arrival::mean $pins]]
}
close $report

set report $results/reports/${stage}_clock.txt
close [open $report w]
foreach scene {slow fast} {
  with_output_to_variable text [list report_clock_latency -scenes $scene]
  puts $text
  set out [open $report a]
  puts $out "== $scene\n$text"
  close $out
}
