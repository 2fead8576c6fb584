# New cones copied into the routed database, and the gates they replace swept
source $::env(FLOW_DIR)/load.tcl
source $::env(ECO_CONES)

set db [ord::get_db]
set prefix eco1_

proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set cells [get_lib_cells -quiet */[$master getName]]
  return [expr {[llength $cells] && [get_property [lindex $cells 0] is_buffer]}]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Anchor: the middle of the arbiter's cells
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  foreach pattern $eco_anchor_cells {
    if {[string match $pattern [$inst getName]]} {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
      break
    }
  }
}
if {$count == 0} {
  error "eco: no cell matches $eco_anchor_cells"
}
set anchor [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
puts [format "eco: anchor at %.1f %.1f um among %d cells" [expr {[lindex $anchor 0] / $dbu}] [expr {[lindex $anchor 1] / $dbu}] $count]

# A boundary signal is taken from the copy of it, behind the buffers of its
# driver, that lies nearest the anchor, so that the new gates keep the
# buffering that the release already had
proc nearest_copy {net} {
  global anchor
  set best $net
  set best_distance 1e18
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net getTermCount]} {
      set box [$net getTermBBox]
      set x [expr {max([$box xMin], min([$box xMax], [lindex $anchor 0]))}]
      set y [expr {max([$box yMin], min([$box yMax], [lindex $anchor 1]))}]
      set gap [distance [list $x $y] $anchor]
      if {$gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} {
        continue
      }
      set next [[output_iterm [$iterm getInst]] getNet]
      if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
  }
  return $best
}

# Nets of the new netlist: boundary signals on the database's nets, the rest
# as new nets
set touched [dict create]
set net_of [dict create]
dict for {name source} $eco_boundary {
  lassign $source kind cell pin
  switch $kind {
    cell {
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} {
        error "eco: boundary cell $cell is not in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: boundary pin $cell/$pin has no net"
      }
      dict set net_of $name [nearest_copy [$iterm getNet]]
    }
    port {
      set bterm [$block findBTerm $cell]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: boundary port $cell has no net"
      }
      dict set net_of $name [nearest_copy [$bterm getNet]]
    }
    new {
    }
    default {
      error "eco: boundary $name of unknown kind $kind"
    }
  }
}

proc eco_net {name} {
  global block net_of prefix touched
  if {![dict exists $net_of $name]} {
    set net [odb::dbNet_create $block $prefix$name]
    if {$net eq "NULL"} {
      error "eco: net $prefix$name exists already"
    }
    dict set net_of $name $net
  }
  set net [dict get $net_of $name]
  dict set touched [$net getName] 1
  return $net
}

# New cells: the cones' gates and the new registers as scan flops, whose
# clock, scan input and scan enable the placement stage connects
set new_cells {}
proc add_cell {name master connections} {
  global block db new_cells
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect [eco_net $net]
  }
  lappend new_cells $inst
  return $inst
}

foreach gate $eco_gates {
  lassign $gate name master connections
  add_cell $prefix$name $master $connections
}
set new_registers {}
foreach register $eco_new_registers {
  lassign $register name master connections
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    error "eco: new register $name is a $master, which has no scan twin"
  }
  lappend new_registers [add_cell $name SDFHx${size}_ASAP7_75t_$vt $connections]
}

# Changed registers take their new data cones
set dead_nets {}
foreach root $eco_changed_roots {
  lassign $root name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: changed register $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $net]
  if {$old ne "NULL"} {
    lappend dead_nets [$old getName]
  }
}

# Gates that now drive nothing are swept, back to the registers
set removed [dict create logic 0 buffer 0]
set removed_names {}
while {[llength $dead_nets]} {
  set net [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads]} {
    dict set touched [$net getName] 1
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [lsearch -exact $new_cells $inst] >= 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead_nets [[$iterm getNet] getName]
      }
    }
    dict incr removed [expr {[is_buffer $inst] ? "buffer" : "logic"}]
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
# Inputs of swept gates that kept other loads changed too
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}

# Rough places: each new cell at the mean of the cells it connects, the old
# ones fixed, from the anchor on. A net with many old pins counts only its driver.
set position [dict create]
foreach inst $new_cells {
  dict set position [$inst getName] $anchor
}
proc fixed_points {net} {
  global new_cells
  set points {}
  set old [lmap iterm [$net getITerms] {expr {[lsearch -exact $new_cells [$iterm getInst]] < 0 ? $iterm : [continue]}}]
  if {[llength $old] > 8} {
    set old [lmap iterm $old {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  }
  foreach iterm $old {
    lappend points [centre [$iterm getInst]]
  }
  return $points
}
set fixed [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $fixed [$net getName]]} {
      dict set fixed [$net getName] [fixed_points $net]
    }
  }
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lappend points {*}[dict get $fixed [$net getName]]
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && [dict exists $position [$cell getName]]} {
          lappend points [dict get $position [$cell getName]]
        }
      }
    }
    if {[llength $points]} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      dict set position [$inst getName] [list $x $y]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
global_connect

# Lists for the next stages and the record
set file [open $results/reports/eco_new_cells.txt w]
foreach inst $new_cells {
  puts $file [$inst getName]
}
close $file
set file [open $results/reports/eco_removed_cells.txt w]
foreach name $removed_names {
  puts $file $name
}
close $file
set file [open $results/reports/eco_touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file

set report [open $results/reports/eco_cones.txt w]
puts $report "gates added: [llength $eco_gates]"
puts $report "registers added: [llength $new_registers]"
puts $report "registers with new data cones: [llength $eco_changed_roots]"
puts $report "boundary signals: [dict size $eco_boundary]"
puts $report "logic removed: [dict get $removed logic]"
puts $report "buffers removed: [dict get $removed buffer]"
puts $report "nets touched: [dict size $touched]"
close $report
puts "eco: [llength $eco_gates] gates and [llength $new_registers] registers added,\
  [dict get $removed logic] gates and [dict get $removed buffer] buffers removed, [dict size $touched] nets touched"

save_stage
