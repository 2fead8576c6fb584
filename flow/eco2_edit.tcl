# Release 1.4's change of function on release 1.3's routed top: spare gates
# wired in as the change list gives, with no cell added, removed, moved or
# resized
source $::env(FLOW_DIR)/load.tcl

proc file_sum {path} {
  return [lindex [exec sha256sum $path] 0]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Start check. The new metal masks must fit the base layers that were made,
# so the database must be release 1.3's own: the DEF written from it, and
# the GDS and netlist beside it, must have release 1.3's checksums.
set start_level $::env(START_LEVEL)
set recorded [dict create]
set file [open $::env(RELEASE_SUMS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^([0-9a-f]{64})  ([^/]+)/6_final\.(def|gds|v)$} $line -> sum level kind] && $level eq $start_level} {
    dict set recorded $kind $sum
  }
}
close $file
if {[dict size $recorded] != 3} {
  error "eco: $::env(RELEASE_SUMS) has [dict size $recorded] of the three checksums of $start_level"
}

set start_dir [file dirname $::env(INPUT)]
set start_def $results/reports/${stage}_start.def
write_def $start_def
set found [dict create def [file_sum $start_def] gds [file_sum $start_dir/6_final.gds] v [file_sum $start_dir/6_final.v]]
file delete $start_def
dict for {kind sum} $recorded {
  if {[dict get $found $kind] ne $sum} {
    error "eco: refused the start: its [string toupper $kind] has checksum [dict get $found $kind], release 1.3's $start_level has $sum"
  }
}
puts "eco: the start is release 1.3's $start_level (DEF, GDS and netlist as recorded)"

# Spare groups of the start, by name and region
set regions [dict create]
set file [open $::env(START_REPORTS)/spares.txt]
while {[gets $file line] >= 0} {
  dict set regions [lindex $line 0] [lindex $line 1]
}
close $file

# Change list
set changes {}
set file [open $::env(ECO_CHANGES)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  lappend changes $line
}
close $file
if {![llength $changes]} {
  error "eco: $::env(ECO_CHANGES) lists no change"
}

proc find_inst {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name"
}

proc find_iterm {ref} {
  set slash [string last / $ref]
  set inst [find_inst [string range $ref 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $ref [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $ref"
  }
  return $iterm
}

# Nets and pins are all resolved on the start, before the first edit
set new_nets [dict create]
proc resolve_net {ref} {
  global block new_nets
  lassign $ref kind name
  switch -- $kind {
    net-on {
      set net [[find_iterm $name] getNet]
      if {$net eq "NULL"} {
        error "eco: pin $name is on no net"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      return [$bterm getNet]
    }
    new {
      if {[$block findNet $name] ne "NULL"} {
        error "eco: the new net $name exists already"
      }
      dict set new_nets $name 1
      return [list new $name]
    }
    - {
      return -
    }
  }
  error "eco: net $ref is neither net-on, port, new nor -"
}

proc resolve_pin {ref} {
  lassign $ref kind name
  switch -- $kind {
    pin {
      return [find_iterm $name]
    }
    driver {
      set drivers {}
      foreach iterm [[resolve_net $name] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers $iterm
        }
      }
      if {[llength $drivers] != 1} {
        error "eco: net $name has [llength $drivers] drivers"
      }
      return [lindex $drivers 0]
    }
  }
  error "eco: pin $ref is neither pin nor driver"
}

set edits {}
set used [dict create]
foreach change $changes {
  switch -- [lindex $change 0] {
    spare {
      lassign $change kind group region cell pin net
      if {![dict exists $regions $group] || [dict get $regions $group] ne $region} {
        error "eco: $group is not a spare group of region $region"
      }
      set inst [find_inst ${group}_$cell]
      if {![$inst isDoNotTouch]} {
        error "eco: spare ${group}_$cell is not marked do-not-touch in the start"
      }
      set iterm [$inst findITerm $pin]
      set current [$iterm getNet]
      if {[$iterm isInputSignal] ? ($current eq "NULL" || [$current getName] ne "${group}_tie") : $current ne "NULL"} {
        error "eco: spare pin ${group}_$cell/$pin is not as the spares stage left it"
      }
      lappend edits [list $iterm [resolve_net $net]]
      dict set used [$inst getName] $group
    }
    move {
      lassign $change kind pin net
      lappend edits [list [resolve_pin $pin] [resolve_net $net]]
    }
    default {
      error "eco: unknown change: $change"
    }
  }
}

# Timing of the paths that the change touches, before it
source $::env(FLOW_DIR)/eco2_paths.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_changed_paths $results/reports/${stage}_paths_before.txt

# Cells and places before the edits, to show that none of them changes
proc cell_places {} {
  global block
  set places {}
  foreach inst [$block getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $places]
}
set places_before [cell_places]

# The marks come off the used spares, their ties and tie nets alone
set lifted {}
foreach group [lsort -unique [dict values $used]] {
  [$block findNet ${group}_tie] setDoNotTouch 0
  [find_inst ${group}_lo] setDoNotTouch 0
  [find_inst ${group}_hi] setDoNotTouch 0
  lappend lifted ${group}_tie ${group}_lo ${group}_hi
}
foreach name [dict keys $used] {
  [$block findInst $name] setDoNotTouch 0
  lappend lifted $name
}
puts "eco: do-not-touch lifted from [llength $lifted] objects: [lsort [lmap name $lifted {plain $name}]]"

# Edits in the order of the list
foreach name [dict keys $new_nets] {
  odb::dbNet_create $block $name
}
set resolved [open $results/reports/eco2_changes.txt w]
puts $resolved "# Changes as made on [plain $start_level]'s database: KIND INSTANCE PIN BEFORE AFTER"
set touched [dict create]
foreach edit $edits {
  lassign $edit iterm target
  if {[lindex $target 0] eq "new"} {
    set target [$block findNet [lindex $target 1]]
  }
  set inst [$iterm getInst]
  set before [$iterm getNet]
  if {$before ne "NULL"} {
    if {[$before isDoNotTouch]} {
      error "eco: net [$before getName] is marked do-not-touch"
    }
    dict set touched [$before getName] 1
    $iterm disconnect
  }
  if {$target ne "-"} {
    $iterm connect $target
    dict set touched [$target getName] 1
  }
  puts $resolved [format "%s %s %s %s %s" [expr {[dict exists $used [$inst getName]] ? "spare" : "pin"}] \
    [plain [$inst getName]] [[$iterm getMTerm] getName] [expr {$before eq "NULL" ? "-" : [plain [$before getName]]}] \
    [expr {$target eq "-" ? "-" : [plain [$target getName]]}]]
}
close $resolved

# Every touched net has one driver, and a load unless it is a tie net
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$drivers != 1 || !$loads} {
    error "eco: net [plain $name] has $drivers drivers and $loads loads after the change"
  }
}

# Every spare that stays free is marked again; the flops stay free for the tree
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![dict exists $used $name] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set marks [open $results/reports/spare_marks.txt w]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts $marks "inst [plain [$inst getName]] [$inst isDoNotTouch]"
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    puts $marks "net [plain [$net getName]] [$net isDoNotTouch]"
  }
}
close $marks

if {[cell_places] ne $places_before} {
  error "eco: a cell was added, removed, moved or resized"
}
set file [open $results/reports/eco2_touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
puts "eco: [llength $edits] pin changes on [dict size $touched] nets, [dict size $used] spare cells used, no cell added, removed, moved or resized"
save_stage
