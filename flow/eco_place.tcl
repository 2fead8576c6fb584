# New cells legalized among the locked release cells, with their clock
# leaves, scan stitching and repair
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

source $::env(FLOW_DIR)/eco_common.tcl

set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
set db [ord::get_db]
set prefix eco1_

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set new_cells {}
set is_new [dict create]
foreach name [read_names $results/reports/eco_new_cells.txt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: new cell $name is missing"
  }
  lappend new_cells $inst
  dict set is_new $name 1
}
set touched [dict create]
foreach name [read_names $results/reports/eco_touched_nets.txt] {
  dict set touched $name 1
}

mark_release_cells [dict keys $is_new]

proc save_step {name} {
  global results
  write_db $results/$name.odb
}
# The new cells are spread evenly over a square at the anchor whose fillers
# free eco_free_share times their area, and only the fillers in that square
# come out. Packed into the nearest free sites, they had more pins than the
# tracks over them could reach.
set new_area 0.0
set sum_x 0.0
set sum_y 0.0
foreach inst $new_cells {
  set master [$inst getMaster]
  set new_area [expr {$new_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign [centre $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set anchor_x [expr {$sum_x / [llength $new_cells]}]
set anchor_y [expr {$sum_y / [llength $new_cells]}]

# The square stands clear of the slices' tops, since the mouth of the centre
# channel below the arbiter is the strip's most crowded place: in B the new
# cells there left 390 routing faults
set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $slice_macro} {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
  }
}
set floor [expr {$slice_top + $eco_slice_clearance * $dbu}]
set fillers {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0} {
    set master [$inst getMaster]
    lappend fillers [concat [centre $inst] [list $inst [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]]
  }
}
for {set half 5.0} {1} {set half [expr {$half + 1.0}]} {
  set reach [expr {$half * $dbu}]
  set centre_y [expr {max($anchor_y, $floor + $reach)}]
  set inside {}
  set free_area 0.0
  foreach filler $fillers {
    lassign $filler x y inst area
    if {abs($x - $anchor_x) <= $reach && abs($y - $centre_y) <= $reach} {
      lappend inside $inst
      set free_area [expr {$free_area + $area}]
    }
  }
  if {$free_area >= $eco_free_share * $new_area} {
    break
  }
}
foreach inst $inside {
  odb::dbInst_destroy $inst
}
puts [format "eco: %d fillers removed in a square of %.0f um at %.1f %.1f um, %.1f um2 free for %.1f um2 of new cells" \
  [llength $inside] [expr {2 * $half}] [expr {$anchor_x / $dbu}] [expr {$centre_y / $dbu}] $free_area $new_area]

# Targets keep the order of the rough places in each direction
set by_x [lsort -real -index 0 [lmap inst $new_cells {concat [centre $inst] [list $inst]}]]
set rank [dict create]
set index 0
foreach item $by_x {
  dict set rank [lindex $item 2] $index
  incr index
}
set by_y [lsort -real -index 1 $by_x]
set count [llength $new_cells]
set index 0
foreach item $by_y {
  set inst [lindex $item 2]
  set x [expr {$anchor_x + $reach * (2.0 * ([dict get $rank $inst] + 0.5) / $count - 1.0)}]
  set y [expr {$centre_y + $reach * (2.0 * ($index + 0.5) / $count - 1.0)}]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  incr index
}
legalize
save_step ${stage}_legal

# Clock: new leaf buffers of the arbiter leaf's cell on the leaf's parent
# net, each with at most one cluster of the new flops. They stand beside
# the parent's driver, so that the parent net gains their pins and little
# wire: at the clusters' middles, up to 39 um away, the wire slowed the
# parent's BUFx4 and its sibling leaves by 9 ps each at FF, and the
# arbiter's own scan hold fell from 15 to 0.2 ps.
set sibling [$block findInst $eco_clock_sibling]
if {$sibling eq "NULL"} {
  error "eco: no clock sibling $eco_clock_sibling"
}
set leaf_net [[$sibling findITerm CLK] getNet]
set leaf [$leaf_net getFirstDriverInst]
if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
  error "eco: the clock of $eco_clock_sibling comes from no leaf buffer"
}
set parent_net [[$leaf findITerm A] getNet]
set parent_driver [$parent_net getFirstDriverInst]
set leaf_master [$leaf getMaster]
set flops {}
foreach inst $new_cells {
  if {[[$inst getMaster] isSequential]} {
    lappend flops [concat [centre $inst] [list $inst]]
  }
}
set groups [expr {int(ceil(double([llength $flops]) / $clock_cluster_size))}]
set flops [lsort -real -index 0 $flops]
set per_group [expr {int(ceil(double([llength $flops]) / $groups))}]
set leaf_buffers {}
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $flops [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
  set name ${prefix}clock_leaf_$group
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set net [odb::dbNet_create $block ${prefix}clock_net_$group]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  foreach member $members {
    [[lindex $member end] findITerm CLK] connect $net
  }
  $buffer setLocation {*}[$parent_driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  dict set is_new $name 1
  lappend leaf_buffers $buffer
  dict set touched [$net getName] 1
  puts "eco: leaf $name, [$leaf_master getName], [llength $members] flops"
}
dict set touched [$parent_net getName] 1

# Scan: the new flops in the order of their names, after a named flop of
# the core chain, so that both revisions stitch them alike
set order_file [open $::env(START_REPORTS)/scan_order.txt]
set order {}
while {[gets $order_file line] >= 0} {
  lappend order $line
}
close $order_file
set position [lsearch -exact -index 1 $order $eco_scan_after]
if {$position < 0 || $position == [llength $order] - 1} {
  error "eco: $eco_scan_after is not inside a chain of the release"
}
set chain [lindex $order $position 0]
set next_name [lindex $order [expr {$position + 1}] 1]
if {[lindex $order [expr {$position + 1}] 0] ne $chain} {
  error "eco: $eco_scan_after ends its chain"
}
set next [$block findInst $next_name]
set shift_net [[$next findITerm SI] getNet]
[$next findITerm SI] disconnect
dict set touched [$shift_net getName] 1

set scan_names [lsort -dictionary [lmap item $flops {[lindex $item 2] getName}]]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
foreach name $scan_names {
  set inst [$block findInst $name]
  [$inst findITerm SI] connect $shift_net
  set shift_net [[$inst findITerm QN] getNet]
}
[$next findITerm SI] connect $shift_net

# Scan enable from the copy of its tree nearest the new flops
lassign [centre [$block findInst [lindex $scan_names 0]]] anchor_x anchor_y
set best $scan_enable
set best_distance 1e18
set queue [list $scan_enable]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [centre $inst] x y
    set gap [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
foreach name $scan_names {
  [[$block findInst $name] findITerm SE] connect $best
}
dict set touched [$best getName] 1
puts "eco: [llength $scan_names] flops in chain $chain after $eco_scan_after, before $next_name; scan enable from [$best getName]"

# The level's own scan order and chain report
set new_order [concat [lrange $order 0 $position] [lmap name $scan_names {list $chain $name}] \
  [lrange $order [expr {$position + 1}] end]]
write_names $results/reports/scan_order.txt $new_order
set report [open $results/reports/scan_chains.txt w]
set start_report [open $::env(START_REPORTS)/scan_chains.txt]
while {[gets $start_report line] >= 0} {
  if {[regexp "^chain $chain on (\\S+): (\\d+) flops, from (\\S+) to (\\S+)$" $line -> clock count first last]} {
    set line "chain $chain on $clock: [expr {$count + [llength $scan_names]}] flops, from $first to $last"
  }
  puts $report $line
}
close $start_report
close $report
global_connect
legalize
save_step ${stage}_clock_scan

# Repair on placement parasitics, with the new logic's own margin
estimate_parasitics -placement
repair_new_cells $touched $eco_setup_margin $hold_margin

set new_cells [new_cells]
write_names $results/reports/eco_new_cells_placed.txt [lmap inst $new_cells {$inst getName}]
write_names $results/reports/eco_touched_nets_placed.txt [nets_to_route $touched]

estimate_parasitics -placement
report_corners
check_supplies
save_stage
