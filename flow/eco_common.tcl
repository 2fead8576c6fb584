# Procedures that the ECO stages share

proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

proc write_names {path names} {
  set file [open $path w]
  foreach name $names {
    puts $file $name
  }
  close $file
}

# Every cell of the database that is not new belongs to the release
proc mark_release_cells {new_names} {
  global block release_status
  set new [dict create]
  foreach name $new_names {
    dict set new $name 1
  }
  set release_status [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $new [$inst getName]]} {
      dict set release_status [$inst getName] [$inst getPlacementStatus]
    }
  }
}

proc new_cells {} {
  global block release_status
  lmap inst [$block getInsts] {expr {[dict exists $release_status [$inst getName]] ? [continue] : $inst}}
}

# Release cells stay where they are while new cells are legalized
proc legalize {} {
  global block release_status
  foreach inst [$block getInsts] {
    if {[dict exists $release_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release_status $name]} {
      $inst setPlacementStatus [dict get $release_status $name]
    }
  }
  check_placement -verbose
}

# Clock pins of the registers that new cells feed
proc new_logic_ends {} {
  set pins {}
  foreach inst [new_cells] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && [[$cell getMaster] isSequential] && [$cell findITerm CLK] ne "NULL"} {
          dict set pins "[$cell getName]/CLK" 1
        }
      }
    }
  }
  get_pins [dict keys $pins]
}

# Repair of the new logic alone: every release cell and every net that is
# neither touched nor driven by a new cell is held. The registers that the
# new logic feeds get extra setup uncertainty while it runs, so that repair
# keeps that much more in hand there than on the release's own paths.
# Repair may still move release cells along late paths, and those go back.
proc repair_new_cells {touched setup_margin hold_margin} {
  global block release_status hold_cells clock_uncertainty_setup
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $release_status [$inst getName]]} {
      $inst setDoNotTouch 1
      dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
  }
  foreach net [$block getNets] {
    set driver [$net getFirstDriverInst]
    if {![dict exists $touched [$net getName]] && ($driver eq "NULL" || [dict exists $release_status [$driver getName]])} {
      $net setDoNotTouch 1
    }
  }
  set before [llength [$block getInsts]]
  set ends [new_logic_ends]
  set_clock_uncertainty -setup [expr {$clock_uncertainty_setup + $setup_margin}] $ends
  repair_design
  repair_timing -setup -setup_margin $::setup_margin
  unset_clock_uncertainty -setup $ends
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
  set_dont_use $hold_cells
  puts "eco: repair added [expr {[llength [$block getInsts]] - $before}] cells"

  set moved 0
  dict for {name place} $places {
    set inst [$block findInst $name]
    lassign $place location orient master
    if {[[$inst getMaster] getName] ne $master} {
      error "eco: repair resized the release cell $name"
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr moved
    }
  }
  puts "eco: $moved release cells moved back after repair"
  legalize
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# Nets of the new cells, and the touched nets that still exist
proc nets_to_route {touched} {
  global block
  foreach inst [new_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] 1
      }
    }
  }
  lsort [lmap name [dict keys $touched] {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]
}
