# Settings, libraries and design of one layout stage
source $::env(LEVEL_CFG)
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set stage $::env(STAGE)
file mkdir $results/reports

# One corner a session, the slow one unless a view of another is written
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS_[string toupper $corner])] ? $::env(BLOCK_LIBS_[string toupper $corner]) : {}}]
foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS) $block_libs] {
  read_liberty $lib
}

if {[string match *.v $::env(INPUT)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(INPUT)
  link_design $design
} else {
  read_db $::env(INPUT)
}

# Repair keeps the synthesized logic: it sizes, buffers and clones gates, but
# rebuilds no cone of logic and swaps no pin. A layout of the same netlist in
# the other outline then differs from this one only by sizes and buffers,
# which is what the sign-off's frozen logic allows.
set_opt_config -keep_logic 1

# A constraint that names a missing object only warns, so any message
# while the file is read stops the stage
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
if {[regexp -line -nocase {^.*\m(warning|error)\M.*$} $sdc_messages message]} {
  error "constraints: $message"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Outline and pins of the reference layout, for the other outline revision
proc reference_layout {} {
  if {![info exists ::env(REFERENCE_DIR)] || $::env(REFERENCE_DIR) eq ""} {
    return {}
  }
  set layout [dict create pins {}]
  set file [open $::env(REFERENCE_DIR)/reports/pins.txt]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "pin"} {
      dict lappend layout pins [lrange $line 1 end]
    } else {
      dict set layout [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $file
  return $layout
}

proc save_stage {} {
  global results stage
  write_db $results/$stage.odb
  write_def $results/$stage.def
}

proc report_stage_timing {} {
  global results stage
  set report $results/reports/${stage}_timing.txt
  report_worst_slack -max > $report
  report_tns >> $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
  report_design_area >> $report
  set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
  set total [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  puts [format "%s: worst slack %.1f ps, total negative slack %.1f ps" $stage $worst $total]
}

# The end of a placement stage: timing on estimated wires, then the gates,
# then the database
proc close_placement_stage {} {
  estimate_parasitics -placement
  report_stage_timing
  check_macros
  check_supplies
  check_endpoints
  save_stage
}

# Gates

proc check_endpoints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    error "constraints: unconstrained endpoints or unclocked registers, listed above"
  }
  puts "endpoints: every endpoint is constrained and clocked"
}

# Macros must be placed inside the core, on the manufacturing grid, with
# every signal pin on a routing track of its layer, and clear of each other
proc check_macros {} {
  global block
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name is outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend faults "$name is off the manufacturing grid"
    }
    set off_track {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      set tracks [$block findTrackGrid $layer]
      set pin [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set lines [$tracks getGridY]
      } else {
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set lines [$tracks getGridX]
      }
      set pitch [expr {[lindex $lines 1] - [lindex $lines 0]}]
      if {($centre - [lindex $lines 0]) % $pitch} {
        lappend off_track "[[$iterm getMTerm] getName] on [$layer getName]"
      }
    }
    if {[llength $off_track]} {
      lappend faults "$name has [llength $off_track] pins off their tracks, such as [lindex $off_track 0]"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
  if {[llength $faults]} {
    error "macros: [join [lrange $faults 0 9] {; }]"
  }
  puts "macros: [llength $placed] placed inside the core, on grid and apart"
}

# Every supply pin of every instance, macros included, must be on a supply
# net of the same kind once the connection rules are applied
proc check_supplies {} {
  global block
  global_connect
  set pins 0
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "supplies: [llength $faults] of $pins supply pins unconnected: [join [lrange $faults 0 9] {, }]"
  }
  puts "supplies: all $pins supply pins connected"
}
