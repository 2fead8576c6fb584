# Slow and fast corners in one session, one scene each
# The kit's folder holds the FF SIMPLE RVT library twice, under two dates,
# so the copy that sign-off doesn't read is left out
set fast_libs [lsearch -all -inline -not $::env(LIBS_FAST) *_250407.*]
set fast_block_libs [expr {[info exists ::env(BLOCK_LIBS_FAST)] ? $::env(BLOCK_LIBS_FAST) : {}}]
foreach lib [concat $fast_libs $fast_block_libs] {
  read_liberty $lib
}
define_scene slow -liberty [concat $::env(LIBS_SLOW) $::env(MACRO_LIBS) $block_libs]
define_scene fast -liberty [concat $fast_libs $::env(MACRO_LIBS) $fast_block_libs]

if {[info exists extra_layer_rc]} {
  foreach {layer values} $extra_layer_rc {
    lassign $values resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}

# Constraints again, stopped by any message as in load.tcl. The kit's FF
# library lacks one arc of a few XOR and XNOR cells (STA-1122), which the
# timer may first say while the file is read; that one is passed.
proc read_constraints {} {
  tee -variable messages [list read_sdc $::env(SDC_FILE)]
  foreach line [split $messages "\n"] {
    if {[regexp -nocase {\m(warning|error)\M} $line] && ![string match {*STA-1122*} $line]} {
      error "constraints: $line"
    }
  }
  allow_port_hold
}

# Mean clock arrival (ps) between early and late at a pin
proc pin_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# The blocks' own mean clock arrival behind their clock pin, by corner,
# as each block's final stage wrote them
proc block_clock_mean {key} {
  global block_clock_figures
  if {![info exists block_clock_figures]} {
    set block_clock_figures {}
    if {[info exists ::env(BLOCK_CLOCK_MEAN)] && $::env(BLOCK_CLOCK_MEAN) ne ""} {
      set file [open $::env(BLOCK_CLOCK_MEAN)]
      set block_clock_figures [dict create {*}[read $file]]
      close $file
    }
  }
  if {![dict exists $block_clock_figures $key]} {
    error "clock: no '$key' in the blocks' clock figures ($::env(BLOCK_CLOCK_MEAN))"
  }
  return [dict get $block_clock_figures $key]
}

# Clock pins of the hardened blocks, empty where there are none
proc block_clock_pins {} {
  global block slice_macro clock_port
  if {![info exists ::env(BLOCK_CLOCK_MEAN)] || $::env(BLOCK_CLOCK_MEAN) eq ""} {
    return {}
  }
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $slice_macro} {
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $clock_port"]
    }
  }
  return $pins
}

# The unit's port budgets count from a reference register at the mean clock
# arrival over all its registers, the slices' included, as the flat unit is
# timed. The constraints, read here with the slices as blocks, take it from
# the top's own registers. At the fast corner, where hold is judged, the
# flat unit's reference register is clocked earlier than the top's, so the
# key inputs' hold at their staging registers needs more than the top shows.
# The flow gives those registers a larger hold uncertainty, so that repair
# covers it; sign-off reads the constraints as they are. A pin's uncertainty
# replaces its clock's.
proc allow_port_hold {} {
  global port_hold_registers port_hold_uncertainty clock_port
  if {![info exists port_hold_registers] || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return
  }
  set pins {}
  dict for {pin time} [dict get [::clock_arrival::sinks $clock_port] fast] {
    set name [string map {\\ {}} [get_full_name $pin]]
    foreach pattern $port_hold_registers {
      if {[string match $pattern $name]} {
        lappend pins $pin
        break
      }
    }
  }
  if {![llength $pins]} {
    error "clock: no register matches port_hold_registers ($port_hold_registers)"
  }
  set_clock_uncertainty -hold $port_hold_uncertainty $pins
  puts [format "clock: hold uncertainty %.1f ps at %d port registers" $port_hold_uncertainty [llength $pins]]
}

# Worst slack and total negative slack at each corner, setup and hold
proc report_corners {} {
  global results stage
  set report $results/reports/${stage}_timing.txt
  set out [open $report w]
  foreach scene {slow fast} {
    foreach side {max min} {
      puts $out "== $scene [expr {$side eq "max" ? "setup" : "hold"}]"
      with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -group_path_count 3 -format full_clock_expanded]
      puts $out $text
    }
  }
  close $out
  foreach scene {slow fast} {
    foreach side {max min} {
      set found [sta::find_scene $scene]
      set worst [expr {1e12 * [sta::worst_slack_scene $found $side]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $found $side]}]
      puts [format "%s: %s %s worst slack %.1f ps, total negative slack %.1f ps" $stage $scene \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
    }
  }
}

# Markers of the router's own rule check, written to a report and counted
proc count_route_violations {report} {
  detailed_route -check_only -output_drc $report
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# check_endpoints of load.tcl, except that an input port which drives
# nothing is passed with a note: once the clocks are propagated, its delay
# to a reference pin makes it an unconstrained endpoint of its own
proc check_routed_endpoints {} {
  global block
  tee -variable text [list check_setup -verbose -unconstrained_endpoints -no_clock]
  set idle {}
  set faults {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {unconstrained endpoints|unclocked|no clock|multiple clocks|loop|generated clock} $line]} {
      set listing [regexp {unconstrained endpoints} $line]
      if {!$listing} {
        lappend faults [string trim $line]
      }
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
      lappend idle $name
    } else {
      lappend faults $name
    }
  }
  if {[llength $faults]} {
    error "constraints: [llength $faults] unconstrained endpoints or other faults of the setup, such as [lindex $faults 0]"
  }
  if {[llength $idle]} {
    puts "endpoints: [llength $idle] input ports drive nothing and are left unconstrained: [lrange $idle 0 9]"
  }
  puts "endpoints: every endpoint with a load is constrained and clocked"
}
