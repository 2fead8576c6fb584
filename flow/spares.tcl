# Spare cell groups for metal-only ECOs, added after the scan chains are
# stitched and before the clock tree is built
source $::env(FLOW_DIR)/load.tcl

proc centre_um {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Logic cells: placed standard cells without taps and macros
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master || ![$inst isPlaced]} {
    continue
  }
  lappend logic $inst
}
puts "spares: [llength $logic] logic cells"

# Group list: this layout's own, or the reference layout's names, regions
# and clocks in the other outline revision
set groups {}
if {[info exists spare_names_from_reference] && $spare_names_from_reference} {
  set file [open $::env(REFERENCE_DIR)/reports/spares.txt]
  while {[gets $file line] >= 0} {
    lassign $line name region clock
    lappend groups [list $name $region $clock]
  }
  close $file
  puts "spares: [llength $groups] groups named by the reference layout"
} else {
  set index 0
  foreach region $spare_regions {
    lassign $region region_name clock count
    for {set k 0} {$k < $count} {incr k} {
      lappend groups [list [format spare_%02d $index] $region_name $clock]
      incr index
    }
  }
}

# Region groups: the registers of each region in as many clusters as it has
# groups, each group at the register nearest its cluster's mean. Cells that
# repair named after a register don't count.
proc cluster {points count} {
  set sorted [lsort -real -index 0 $points]
  set total [llength $sorted]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $sorted [expr {int(($k + 0.5) * $total / $count)}]]
  }
  for {set round 0} {$round < 30} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      set best 0
      set best_distance Inf
      for {set k 0} {$k < $count} {incr k} {
        set d [distance $point [lindex $centres $k]]
        if {$d < $best_distance} {
          set best $k
          set best_distance $d
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + [lindex $point 0]}] [expr {$sy + [lindex $point 1]}] [expr {$n + 1}]]
    }
    set moved 0
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $sums $k] sx sy n
      if {$n} {
        set centre [list [expr {$sx / $n}] [expr {$sy / $n}]]
        if {[distance $centre [lindex $centres $k]] > 0.01} {
          set moved 1
        }
        lset centres $k $centre
      }
    }
    if {!$moved} {
      break
    }
  }
  set targets {}
  foreach centre $centres {
    set best [lindex $points 0]
    foreach point $points {
      if {[distance $point $centre] < [distance $best $centre]} {
        set best $point
      }
    }
    lappend targets $best
  }
  return $targets
}

set targets {}
set patterns_of {}
foreach region $spare_regions {
  dict set patterns_of [lindex $region 0] [lindex $region 3]
}
set region_names [lsort -unique [lmap group $groups {lindex $group 1}]]
foreach region_name $region_names {
  if {$region_name eq "reach"} {
    continue
  }
  if {![dict exists $patterns_of $region_name]} {
    error "spares: no region $region_name in this level's settings"
  }
  set members {}
  foreach inst $logic {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [plain_name $inst]
    foreach pattern [dict get $patterns_of $region_name] {
      if {[string match $pattern $name]} {
        lappend members [centre_um $inst]
        break
      }
    }
  }
  set names [lmap group $groups {expr {[lindex $group 1] eq $region_name ? [lindex $group 0] : [continue]}}]
  if {[llength $members] < [llength $names]} {
    error "spares: region $region_name has [llength $members] cells for [llength $names] groups"
  }
  foreach name $names target [cluster $members [llength $names]] {
    dict set targets $name $target
  }
  puts "spares: region $region_name, [llength $members] cells, [llength $names] groups"
}

# Reach groups: the logic cells in bins, and each new group where it brings
# the most uncovered cells within the placement radius. A layout that names
# its own groups adds them until every bin is covered; the other revision
# places as many as the reference has.
set bin $spare_bin
set bins {}
foreach inst $logic {
  lassign [centre_um $inst] x y
  dict incr bins "[expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]"
}

# The port buffers, which the tree stage adds at the pins, count too
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict incr bins "[expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]"
  }
}
set uncovered {}
dict for {key count} $bins {
  lassign $key bx by
  set point [list [expr {($bx + 0.5) * $bin}] [expr {($by + 0.5) * $bin}]]
  set covered 0
  dict for {name target} $targets {
    if {[distance $point $target] <= $spare_radius} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    dict set uncovered $point $count
  }
}
proc next_reach_target {uncovered radius} {
  set best {}
  set best_count -1
  dict for {candidate unused} $uncovered {
    set count 0
    dict for {point cells} $uncovered {
      if {[distance $point $candidate] <= $radius} {
        incr count $cells
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  return $best
}
set reach_names [lmap group $groups {expr {[lindex $group 1] eq "reach" ? [lindex $group 0] : [continue]}}]
set own_groups [expr {![llength $reach_names]}]
set index [llength $groups]
set radius $spare_radius
while {$own_groups ? [dict size $uncovered] : [llength $reach_names]} {
  # The other revision may cover its bins with fewer groups: the rest then
  # go where the cover is thinnest
  if {![dict size $uncovered]} {
    set radius [expr {0.75 * $radius}]
    dict for {key count} $bins {
      lassign $key bx by
      set point [list [expr {($bx + 0.5) * $bin}] [expr {($by + 0.5) * $bin}]]
      if {![llength [lmap target [dict values $targets] {expr {[distance $point $target] <= $radius ? 1 : [continue]}}]]} {
        dict set uncovered $point $count
      }
    }
    continue
  }
  set target [next_reach_target $uncovered $radius]
  if {$own_groups} {
    set name [format spare_%02d $index]
    incr index
    lappend groups [list $name reach clk]
  } else {
    set reach_names [lassign $reach_names name]
  }
  dict set targets $name $target
  dict for {point cells} $uncovered {
    if {[distance $point $target] <= $radius} {
      dict unset uncovered $point
    }
  }
  if {$own_groups && $index > $spare_max_groups} {
    error "spares: more than $spare_max_groups groups, [dict size $uncovered] bins still uncovered"
  }
}
puts "spares: [llength $groups] groups, [dict size $uncovered] bins of $bin um beyond $spare_radius um"

# Cells of a group, side by side in the row at its target
set spare_cells {
  inv0 INVx2 inv1 INVx2 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
  aoi AOI22x1 oai OAI22x1 xor XOR2x1 buf BUFx4 flop SDFHx1 lo TIELOx1 hi TIEHIx1
}
set tied_pins {A B A1 A2 B1 B2 D SI SE}
set rows [$block getRows]
set core [$block getCoreArea]
set report [open $results/reports/spares.txt w]
foreach group $groups {
  lassign $group name region clock
  lassign [dict get $targets $name] x y
  puts $report [format "%s %s %s %.3f %.3f" $name $region $clock $x $y]

  # The nearest row piece that takes the whole group
  set width [expr {round(5.508 * $dbu)}]
  set target_x [expr {round(($x - 2.754) * $dbu)}]
  set target_y [expr {round($y * $dbu)}]
  set row ""
  set best Inf
  foreach candidate $rows {
    set box [$candidate getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set dx [expr {max([$box xMin] - $target_x, $target_x - ([$box xMax] - $width), 0)}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2 - $target_y}]
    if {hypot($dx, $dy) < $best} {
      set row $candidate
      set best [expr {hypot($dx, $dy)}]
    }
  }
  set site [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set place_x [expr {max([$row_box xMin], min($target_x, [$row_box xMax] - $width))}]
  set place_x [expr {[$row_box xMin] + ($place_x - [$row_box xMin]) / $site * $site}]

  set tie_low [odb::dbNet_create $block ${name}_tie]
  foreach {role cell} $spare_cells {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master ${name}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation $place_x [$row_box yMin]
    $inst setPlacementStatus PLACED
    incr place_x [$master getWidth]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in $tied_pins} {
        $iterm connect $tie_low
      } elseif {$pin eq "CLK"} {
        $iterm connect [[$block findBTerm $clock] getNet]
      } elseif {$pin eq "L"} {
        $iterm connect $tie_low
      }
    }
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $tie_low setDoNotTouch 1
}
close $report
global_connect

# Legal places for the new cells and their neighbours
detailed_placement
optimize_mirroring
check_placement -verbose

set spread 0.0
foreach group $groups {
  set name [lindex $group 0]
  set xs {}
  set ys {}
  foreach {role cell} $spare_cells {
    lassign [centre_um [$block findInst ${name}_$role]] cx cy
    lappend xs $cx
    lappend ys $cy
  }
  set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$extent > 20} {
    error [format "spares: the cells of %s spread over %.1f um" $name $extent]
  }
  set spread [expr {max($spread, $extent)}]
}
puts [format "spares: %d groups of %d cells placed, widest group %.1f um" [llength $groups] [expr {[llength $spare_cells] / 2}] $spread]

close_placement_stage
