# Clock tree, then setup and hold repair at the slow and fast corners
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Pins that the pin placer put on a supply strap of their own layer (the
# top's core reaches its south edge) move along the edge to the nearest
# track clear of the straps and of other pins
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend straps [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
proc clear_of {layer x1 y1 x2 y2 gap boxes} {
  foreach box $boxes {
    lassign $box box_layer bx1 by1 bx2 by2
    if {$box_layer eq $layer && $x1 < $bx2 + $gap && $bx1 < $x2 + $gap && $y1 < $by2 + $gap && $by1 < $y2 + $gap} {
      return 0
    }
  }
  return 1
}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
    }
  }
}
set moved 0
for {set index 0} {$index < [llength $pins]} {incr index} {
  lassign [lindex $pins $index] layer x1 y1 x2 y2 name
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [$tech_layer getPitch]
  # Wide straps need more than the layer's least spacing: two tracks
  set gap [expr {2 * $pitch}]
  if {[clear_of $layer $x1 $y1 $x2 $y2 $gap $straps]} {
    continue
  }
  set others [lreplace $pins $index $index]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  for {set step 1} {$step < 200} {incr step} {
    set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $pitch}]
    lassign [expr {$vertical ? [list $shift 0] : [list 0 $shift]}] dx dy
    lassign [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]] nx1 ny1 nx2 ny2
    if {[clear_of $layer $nx1 $ny1 $nx2 $ny2 $gap $straps] && [clear_of $layer $nx1 $ny1 $nx2 $ny2 0 $others]} {
      break
    }
  }
  set centre [list [expr {($nx1 + $nx2) / 2.0 / $dbu}] [expr {($ny1 + $ny2) / 2.0 / $dbu}]]
  place_pin -pin_name $name -layer $layer -location $centre -pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
  lset pins $index [list $layer $nx1 $ny1 $nx2 $ny2 $name]
  puts "cts: pin $name moved off a supply strap by [expr {($dx + $dy) / double($dbu)}] um"
  incr moved
}
puts "cts: $moved pins moved off supply straps"

# A buffer between every switching port and its logic. Inputs that no logic
# reads, such as the AHB write data bits above the registers' width, would
# keep a buffer that drives nothing, so those buffers go again.
buffer_ports -inputs -outputs
set idle 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  set output [[$buffer findITerm Y] getNet]
  if {[string match BUF* [[$buffer getMaster] getName]] && ($output eq "NULL" || [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr idle
  }
}
puts "cts: $idle port buffers without loads taken out"

# Key input buffers
# Input hold counts from the early clock arrival at the reference register
# and ends at the late arrival at the capturing one. With 5% derates on a
# 230 ps tree and no credit for the shared part, the staging registers need
# about 40 ps of data delay at FF, which a plain port buffer lacks. A kit
# delay cell as the port buffer gives most of it, where hold repair would add
# a chain to every key bit. Repair must not size it back.
set delayed 0
set delay_master [[ord::get_db] findMaster $delay_input_cell]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || ![string match $delay_input_ports [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster $delay_master
      $inst setDoNotTouch 1
      incr delayed
    }
  }
}
puts "cts: $delayed input buffers turned to delay cells"

# Where the level's settings ask, the port buffers stay through every later
# repair, which may otherwise take one out to gain its delay and leave the
# port on logic
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set outward [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {$outward && [string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "cts: $kept port buffers kept through repair"
}
detailed_placement

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins leave the clock net while the tree is built. The builder
# would give them a macro tree of their own, clocked well apart from the
# registers, so they join the register tree afterwards.
set parked {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $tree_macro_pins $master_name]} {
    continue
  }
  foreach pin [dict get $tree_macro_pins $master_name] {
    set iterm [$inst findITerm $pin]
    lappend parked $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $parked] SRAM clock pins held off the tree"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size -apply_ndr none

# Tree nets and their drivers
proc clock_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Leaf buffers of the free-running part of the tree: their input traces
# back to the clock port through buffers alone
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [clock_nets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      incr sinks
    }
  }
  if {$sinks && [ungated $net]} {
    lappend leaves [$driver getInst]
  }
}
puts "cts: [llength $leaves] free-running leaf buffers"

# Each SRAM clock pin gets a buffer of its own beside it, driven from the
# input of the nearest leaf buffer, so that it sees about the latency of the
# registers around it. A pin takes 25 fF, too much for one buffer to drive
# both pins of a bank at the tree's pace.
set macro_master [[ord::get_db] findMaster $tree_macro_buffer]
set hung 0
foreach iterm $parked {
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach buffer $leaves {
    lassign [centre_of [$buffer getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set name "clkmacro_[incr hung]"
  set copy [odb::dbInst_create $block $macro_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$best findITerm A] getNet]
  [$copy findITerm Y] connect $net
  $iterm connect $net
  $copy setLocation [expr {$pin_x - [$macro_master getWidth] / 2}] $pin_y
  $copy setPlacementStatus PLACED
}
puts "cts: $hung SRAM clock pins hung on the register tree"
global_connect
detailed_placement

# Double width and spacing on the trunk, the nets that feed only tree cells
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk 0
foreach net [clock_nets] {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        set leaf 1
        break
      }
    }
  }
  if {!$leaf && [llength [$net getBTerms]] == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "cts: $trunk trunk nets on the double rule"

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_clock_tree -max_skew $clock_max_skew

# Staging registers
# The builder balances the tree to the clock gates, so the key-input staging
# registers arrive a gate and a leaf buffer after the slices' registers, the
# bulk of the unit, and the key inputs' hold, which counts from the early
# arrival at the unit's mean, fell short in the flat unit. Each staging gate
# moves up its branch, a buffer at a time, until its registers meet the mean
# of the slices' registers (their clock pin and their own layout's mean
# insertion) at the slow corner, where the unit's skew is judged.
proc reference_arrival {arrivals} {
  set pins [block_clock_pins]
  if {![llength $pins]} {
    return [::clock_arrival::mean $arrivals]
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin slow] + [block_clock_mean slow]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc branch_input {cell} {
  set iterm [$cell findITerm CLK]
  return [expr {$iterm ne "NULL" ? $iterm : [$cell findITerm A]}]
}

proc gate_sinks {gate} {
  set sinks {}
  set output [$gate findITerm GCLK]
  if {$output eq "NULL"} {
    set output [$gate findITerm Y]
  }
  set nets [list [$output getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential]} {
        lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc gate_lateness {gate arrivals mean} {
  set total 0.0
  set count 0
  foreach sink [gate_sinks $gate] {
    set name [string map {\\ {}} $sink]
    if {[dict exists $arrivals $name]} {
      set total [expr {$total + [dict get $arrivals $name]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count - $mean : 0.0}]
}

# Register clock arrivals at the slow corner by name, where the unit's skew
# is judged, as the sign-off helper that the constraints source measures them
proc slow_arrivals {} {
  set arrivals {}
  dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
    dict set arrivals [string map {\\ {}} [get_full_name $pin]] $time
  }
  return $arrivals
}

set gates {}
set targets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![info exists gate_targets]} {
    continue
  }
  foreach target $gate_targets {
    lassign $target pattern lead window
    if {[string match $pattern [$inst getName]]} {
      dict set gates [$inst getName] {}
      dict set targets [$inst getName] [list $lead $window]
      break
    }
  }
}
set settled {}
for {set round 1} {$round <= 6 && [dict size $gates]} {incr round} {
  estimate_parasitics -placement
  set arrivals [slow_arrivals]
  set mean [reference_arrival $arrivals]
  set moved 0
  dict for {name history} $gates {
    set gate [$block findInst $name]
    set late [gate_lateness $gate $arrivals $mean]
    lassign [dict get $targets $name] lead window
    set clock_pin [branch_input $gate]
    if {$late < -$window && [llength $history]} {
      $clock_pin disconnect
      $clock_pin connect [lindex $history end]
      dict set gates $name [lrange $history 0 end-1]
      lappend settled $name
      puts [format "cts: %s registers %.1f ps ahead of the reference, back down a level" $name [expr {-$late}]]
      incr moved
      continue
    }
    set driver [net_driver [$clock_pin getNet]]
    if {$late <= -$lead || $name in $settled || $driver eq ""
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend gates $name [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [[[$driver getInst] findITerm A] getNet]
    puts [format "cts: %s registers %.1f ps from the reference, up a level" $name $late]
    incr moved
  }
  if {!$moved} {
    break
  }
}
if {[dict size $gates]} {
  estimate_parasitics -placement
  set arrivals [slow_arrivals]
  set mean [reference_arrival $arrivals]
  dict for {name history} $gates {
    set gate [$block findInst $name]
    lassign [dict get $targets $name] lead window
    if {[gate_lateness $gate $arrivals $mean] < -$window && [llength $history]} {
      [branch_input $gate] disconnect
      [branch_input $gate] connect [lindex $history end]
      dict set gates $name [lrange $history 0 end-1]
    }
  }
  estimate_parasitics -placement
  set arrivals [slow_arrivals]
  set mean [reference_arrival $arrivals]
  dict for {name history} $gates {
    puts [format "cts: %s registers %.1f ps from the reference, %d levels up" $name \
      [gate_lateness [$block findInst $name] $arrivals $mean] [llength $history]]
  }
}

# The port registers' hold allowance, on the clock arrivals as they now stand
allow_port_hold

set report $results/reports/${stage}_before_repair.txt
report_clock_latency > $report
report_clock_skew -scenes slow >> $report
report_clock_skew -scenes fast >> $report
report_checks -scenes fast -path_delay min -group_path_count 20 -format end >> $report
report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock_expanded >> $report

if {[info exists repair_options]} {
  set_opt_config {*}$repair_options
}
repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold repair may use the kit's delay cells, which the platform bars with
# its *xp* pattern. One delay cell covers what took four plain buffers.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners
report_cts -out_file $results/reports/${stage}_tree.txt
set report $results/reports/${stage}_clock.txt
close [open $report w]
foreach scene {slow fast} {
  with_output_to_variable text [list report_clock_latency -scenes $scene]
  puts $text
  set out [open $report a]
  puts $out "== $scene\n$text"
  with_output_to_variable text [list report_clock_skew -scenes $scene]
  puts $text
  puts $out $text
  close $out
}

check_macros
check_supplies
check_routed_endpoints
save_stage
