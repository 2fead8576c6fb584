# Floorplan: outline, rows, tracks, macros and pins
source $::env(FLOW_DIR)/load.tcl

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc first_index {name} {
  if {[regexp {(\d+)} $name -> index]} {
    return [scan $index %d]
  }
  return 0
}

# Cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_area [expr {$cell_area + $macro_area}]
lassign $core_margin margin_bottom margin_top margin_left margin_right
lassign $macro_halo halo_x halo_y

proc grid_up {value} {
  global outline_grid
  return [expr {ceil($value / $outline_grid - 1e-6) * $outline_grid}]
}

if {$level_kind eq "slice"} {
  # Banks in index order, paired west to east
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_macro} {
      lappend banks [list [first_index [$inst getName]] [$inst getName] $inst]
    }
  }
  set banks [lsort -integer -index 0 [lsort -dictionary -index 1 $banks]]
  set bank_count [llength $banks]
  set bank_master [[lindex $banks 0 2] getMaster]
  set bank_width [um [$bank_master getWidth]]
  set pair_width [expr {2 * $bank_width + $bank_channel}]
  set groups [expr {($bank_count + 1) / 2}]
  set row_width [expr {($bank_count / 2) * $pair_width + ($bank_count % 2) * $bank_width}]

  # The bank row sets the core's width. The height follows from the area
  # at the target utilization, to the nearest step of the outline grid.
  set needed [expr {$placed_area / $core_utilization}]
  set core_width [grid_up [expr {$row_width + 2}]]
  set core_height [expr {round($needed / $core_width / $outline_grid) * $outline_grid}]

  # A later netlist keeps the outline of the slice that it replaces
  if {[info exists slice_die_height]} {
    set core_height [expr {$slice_die_height - $margin_bottom - $margin_top}]
  }
} else {
  # Slices in a row from west to east by index, with the strip above them
  proc place_up {value} {
    global place_grid
    return [expr {ceil($value / $place_grid - 1e-6) * $place_grid}]
  }
  set slices {}
  set rams {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $slice_macro} {
      lappend slices [list [first_index [$inst getName]] [$inst getName] $inst]
    } elseif {$master_name eq $spill_macro} {
      lappend rams [list [first_index [$inst getName]] [$inst getName] $inst]
    }
  }
  set slices [lsort -integer -index 0 [lsort -dictionary -index 1 $slices]]
  set rams [lsort -integer -index 0 [lsort -dictionary -index 1 $rams]]
  set slice_master [[lindex $slices 0 2] getMaster]
  set slice_width [um [$slice_master getWidth]]
  set slice_height [um [$slice_master getHeight]]
  set slice_step [place_up [expr {$slice_width + $unit_channel}]]
  set first_x [place_up $unit_edge]
  set die_width [place_up [expr {$first_x + ([llength $slices] - 1) * $slice_step + $slice_width + $unit_edge}]]
  set die_height [expr {$slice_height + $unit_north_strip}]
  set core_width [expr {$die_width - $margin_left - $margin_right}]
  set core_height [expr {$die_height - $margin_bottom - $margin_top}]
}

set die_width [expr {$margin_left + $core_width + $margin_right}]
set die_height [expr {$margin_bottom + $core_height + $margin_top}]

# The top of the other revision keeps the reference's frame, so its north,
# east and west pins keep their coordinates and its south edge moves north
set reference [reference_layout]
set die_y0 0.0
if {$level_kind eq "top" && [dict size $reference]} {
  set die_y0 [expr {[um [lindex [dict get $reference die] 3]] - $die_height}]
}
initialize_floorplan -die_area [list 0 $die_y0 $die_width [expr {$die_y0 + $die_height}]] \
  -core_area [list $margin_left [expr {$die_y0 + $margin_bottom}] [expr {$margin_left + $core_width}] \
    [expr {$die_y0 + $margin_bottom + $core_height}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# make_tracks counts from the die's corner. In a moved frame the tracks
# start again from the reference's origin, so pins stay on them.
if {$die_y0 != 0} {
  set y0 [expr {round($die_y0 * $dbu)}]
  set y1 [[$block getDieArea] yMax]
  foreach grid [$block getTrackGrids] {
    set patterns {}
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
      lassign [$grid getGridPatternY $index] origin count step
      set first [expr {$origin - $y0 + int(ceil(double($y0 - ($origin - $y0)) / $step)) * $step}]
      lappend patterns [list $first [expr {($y1 - $first) / $step + 1}] $step]
    }
    set columns {}
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
      lappend columns [$grid getGridPatternX $index]
    }
    set layer [$grid getTechLayer]
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    foreach column $columns {
      $grid addGridPatternX {*}$column
    }
    foreach pattern $patterns {
      $grid addGridPatternY {*}$pattern
    }
  }
  puts [format "floorplan: die from y = %.3f um, tracks on the reference's grid" $die_y0]
}

# Macros
if {$level_kind eq "slice"} {
  # Pairs spread evenly along the south edge; the west bank of each pair is
  # mirrored so that its pins face those of its partner
  set gap [expr {($core_width - $row_width) / $groups}]
  set x [expr {$margin_left + $gap / 2}]
  set y $margin_bottom
  set position 0
  foreach bank $banks {
    lassign $bank index name inst
    if {$position % 2 == 0 && $position + 1 < $bank_count} {
      place_macro -macro_name $name -location [list $x $y] -orientation MY
      set x [expr {$x + $bank_width + $bank_channel}]
    } else {
      place_macro -macro_name $name -location [list $x $y] -orientation R0
      set x [expr {$x + $bank_width + $gap}]
    }
    $inst setPlacementStatus FIRM
    incr position
  }
}

if {$level_kind eq "top"} {
  set x $first_x
  foreach slice $slices {
    lassign $slice index name inst
    place_macro -macro_name $name -location [list $x $die_y0] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $slice_step}]
  }

  # Each spill SRAM stands above the east end of its slice, clear of the
  # slice's pins, with its pin edge facing the strip's logic to the west
  set ram_top [um [[$block getCoreArea] yMax]]
  foreach ram $rams slice $slices {
    lassign $ram index name inst
    set ram_width [um [[$inst getMaster] getWidth]]
    set ram_height [um [[$inst getMaster] getHeight]]
    set slice_box [[lindex $slice 2] getBBox]
    set x [expr {[um [$slice_box xMax]] - $ram_width - $halo_x}]
    set y [expr {$ram_top - $ram_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0

    # place_macro puts the pins on the M4 tracks by moving the macro up, which
    # can take its top edge past the core; we then start one track lower
    if {[um [[$inst getBBox] yMax]] > $ram_top} {
      set track [um [[[ord::get_db_tech] findLayer M4] getPitch]]
      $inst setPlacementStatus PLACED
      place_macro -macro_name $name -location [list $x [expr {$y - $track}]] -orientation R0
    }
    $inst setPlacementStatus FIRM
  }
}

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Pins
set clock_x [expr {$die_width / 2}]
place_pin -pin_name $clock_port -layer $clock_pin_layer -location [list $clock_x $die_height] -force_to_die_boundary

# Each pattern takes the pins that no earlier one took. The span of a side
# is the whole edge, its east end, the part of the edge above a slice, the
# centre channel, or, on the west and east, the strip, which revision B keeps.
proc span {edge kind match} {
  global die_width die_height slices level_kind slice_height
  if {$kind eq "slice"} {
    set box [[lindex $slices [lindex $match 1] 2] getBBox]
    return "[um [$box xMin]]-[um [$box xMax]]"
  }
  if {$kind eq "east_end"} {
    return "[expr {$die_width - 24}]-[expr {$die_width - 2}]"
  }
  if {$kind eq "centre"} {
    return "[expr {$die_width / 2 - 10}]-[expr {$die_width / 2 + 10}]"
  }
  if {$kind eq "centre_channel"} {
    set middle [expr {[llength $slices] / 2}]
    set west [[lindex $slices [expr {$middle - 1}] 2] getBBox]
    set east [[lindex $slices $middle 2] getBBox]
    return "[expr {[um [$west xMax]] + 0.5}]-[expr {[um [$east xMin]] - 0.5}]"
  }
  if {$level_kind eq "top" && $edge in {left right}} {
    return "[expr {$slice_height + 1}]-[expr {$die_height - 1}]"
  }
  if {$level_kind eq "top" && $edge eq "top"} {
    return "2-[expr {$die_width - 2}]"
  }
  return "*"
}

# The other revision copies the reference's pin shapes: each keeps its
# distance from the north edge, or lies on the south edge where it did
if {[dict size $reference]} {
  lassign [dict get $reference die] ref_x0 ref_y0 ref_x1 ref_y1
  set box [$block getDieArea]
  set shift [expr {[$box yMax] - $ref_y1}]
  set copied {}
  foreach pin [dict get $reference pins] {
    lassign $pin name layer x0 y0 x1 y1
    if {$y0 == $ref_y0} {
      set y1 [expr {[$box yMin] + $y1 - $y0}]
      set y0 [$box yMin]
    } else {
      set y0 [expr {$y0 + $shift}]
      set y1 [expr {$y1 + $shift}]
    }
    set bterm [$block findBTerm $name]
    if {$name ni $copied} {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      lappend copied $name
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
  }
  set pin_sides {}
}

set taken [list $clock_port]
set groups [dict create]
foreach side $pin_sides {
  lassign $side pattern edge kind
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $taken} {
      continue
    }
    set match [regexp -inline $pattern $name]
    if {![llength $match]} {
      continue
    }
    lappend taken $name
    dict lappend groups "$edge:[span $edge $kind $match]" $name
  }
}
dict for {region names} $groups {
  set_io_pin_constraint -pin_names $names -region $region
}
if {![dict size $reference]} {
  place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 2
}

# Report
set report [open $results/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "core %.3f x %.3f um" $core_width $core_height]
puts $report [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $report [format "utilization %.1f%%" [expr {100 * $placed_area / ($core_width * $core_height)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%s %s %.3f %.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  }
}
close $report
puts [read [open $results/reports/floorplan.txt]]

check_macros
check_endpoints
save_stage
