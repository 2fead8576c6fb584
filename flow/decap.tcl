# Decap cells in the row gaps, between global and detailed routing
source $::env(FLOW_DIR)/load.tcl

# Their first-metal shapes must be in place before the router lays its
# wires. Every decap is an even number of sites wide, so the placer fills
# the odd rest of a gap with a plain filler, which comes out again: plain
# fillers go in after routing.
filler_placement -prefix DECAP_ [concat $decap_cells $filler_cells]
foreach inst [$block getInsts] {
  if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
  }
}
global_connect
check_placement -verbose

set count 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $decap_cells [$master getName]] >= 0} {
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set report [open $results/reports/${stage}.txt w]
puts $report [format "decap cells %d, %.1f um2" $count $area]
close $report
puts [format "decap: %d cells, %.1f um2" $count $area]

check_macros
check_supplies
save_stage
