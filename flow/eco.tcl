# Buffering of long port paths again, on the routed database
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(ECO_CFG)

set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

proc buffer_inst {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set cells [get_lib_cells -quiet */[$master getName]]
  return [expr {[llength $cells] && [get_property [lindex $cells 0] is_buffer]}]
}

proc signal_iterms {inst io} {
  lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getIoType] ne $io} continue
    set iterm
  }
}

# A port's path to or from a block pin: its buffers, and the pins at its ends
proc port_path {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  set buffers {}
  if {[$bterm getIoType] eq "INPUT"} {
    while 1 {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        error "eco: [$net getName] on the path of $port has [llength $loads] loads"
      }
      set inst [[lindex $loads 0] getInst]
      if {![buffer_inst $inst]} {
        break
      }
      lappend buffers $inst
      set net [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
    }
    return [list $buffers [lindex $loads 0]]
  }
  while 1 {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      error "eco: [$net getName] on the path of $port has [llength $drivers] drivers"
    }
    set inst [[lindex $drivers 0] getInst]
    if {![buffer_inst $inst]} {
      break
    }
    set buffers [linsert $buffers 0 $inst]
    set net [[lindex [signal_iterms $inst INPUT] 0] getNet]
  }
  return [list $buffers [lindex $drivers 0]]
}

proc pin_centre {object} {
  global dbu
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The timer's pin of a database pin
proc sta_pin {iterm} {
  set name [[$iterm getMTerm] getName]
  foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "eco: no pin $name on [[$iterm getInst] getName]"
}

proc path_slack {port} {
  set bterm [get_ports $port]
  if {[get_property $bterm direction] eq "input"} {
    set paths [find_timing_paths -from $bterm -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $bterm -path_delay max -group_path_count 1]
  }
  return [get_property [lindex $paths 0] slack]
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
foreach port $eco_port_paths {
  puts [format "eco: %s before, slack %.1f ps" $port [path_slack $port]]
}

# Cells that stay put while the new buffers are legalized
set placement_status {}
foreach inst [$block getInsts] {
  dict set placement_status $inst [$inst getPlacementStatus]
}

global_route -start_incremental

# Each path loses its buffers and gets a chain of equal buffers at equal
# steps on the straight line between its ends
set new_buffers {}
foreach port $eco_port_paths {
  lassign [port_path $port] buffers end_pin
  set names [lmap inst $buffers {$inst getName}]
  if {[llength $names]} {
    # A kept port buffer among them (keep_port_buffers) is replaced too:
    # the new chain's first buffer stands between the port and the logic
    foreach inst $buffers {
      $inst setDoNotTouch 0
    }
    remove_buffers $names
  }
  set bterm [$block findBTerm $port]
  lassign [pin_centre $bterm] port_x port_y
  lassign [pin_centre $end_pin] end_x end_y
  set length [expr {abs($port_x - $end_x) + abs($port_y - $end_y)}]
  set count [expr {int(ceil($length / $eco_buffer_step)) - 1}]
  if {[$bterm getIoType] eq "INPUT"} {
    # From the block pin back to the port
    set load [sta_pin $end_pin]
    for {set step 1} {$step <= $count} {incr step} {
      set share [expr {double($step) / ($count + 1)}]
      set x [expr {$end_x + $share * ($port_x - $end_x)}]
      set y [expr {$end_y + $share * ($port_y - $end_y)}]
      set inst [insert_buffer -buffer_cell $eco_buffer_cell -load_pins $load -location [list $x $y] \
        -buffer_name eco_[string map {[ _ ] {}} $port] -net_name eco_[string map {[ _ ] {}} $port]]
      lappend new_buffers $inst
      set load [get_pins -of_objects $inst -filter "direction == input"]
    }
  } else {
    # From the port back to the block pin
    set load [get_ports $port]
    for {set step 1} {$step <= $count} {incr step} {
      set share [expr {double($step) / ($count + 1)}]
      set x [expr {$port_x + $share * ($end_x - $port_x)}]
      set y [expr {$port_y + $share * ($end_y - $port_y)}]
      if {$step == 1} {
        set net [get_nets -of_objects $load]
        set inst [insert_buffer -buffer_cell $eco_buffer_cell -net $net -location [list $x $y] \
          -buffer_name eco_[string map {[ _ ] {}} $port] -net_name eco_[string map {[ _ ] {}} $port]]
      } else {
        set inst [insert_buffer -buffer_cell $eco_buffer_cell -load_pins $load -location [list $x $y] \
          -buffer_name eco_[string map {[ _ ] {}} $port] -net_name eco_[string map {[ _ ] {}} $port]]
      }
      lappend new_buffers $inst
      set load [get_pins -of_objects $inst -filter "direction == input"]
    }
  }
  puts [format "eco: %s: %d buffers out, %d %s in over %.0f um" $port [llength $names] $count $eco_buffer_cell $length]
}
global_connect

# Where the rows hold decap fill, the decap cells within a few um of each
# new buffer make room for it. The fill stage fills what stays free.
if {[info exists decap_cells]} {
  set reach_x [expr {3 * $dbu}]
  set reach_y [expr {round(0.3 * $dbu)}]
  set decaps [lmap inst [$block getInsts] {
    expr {[lsearch -exact $decap_cells [[$inst getMaster] getName]] >= 0 ? $inst : [continue]}
  }]
  set cleared {}
  foreach buffer $new_buffers {
    set box [[$block findInst [get_full_name $buffer]] getBBox]
    foreach inst $decaps {
      if {[dict exists $cleared $inst]} {
        continue
      }
      set decap [$inst getBBox]
      if {[$decap xMax] > [$box xMin] - $reach_x && [$decap xMin] < [$box xMax] + $reach_x
          && [$decap yMax] > [$box yMin] - $reach_y && [$decap yMin] < [$box yMax] + $reach_y} {
        dict set cleared $inst 1
      }
    }
  }
  foreach inst [dict keys $cleared] {
    odb::dbInst_destroy $inst
  }
  puts "eco: [dict size $cleared] decap cells cleared for the new buffers"
}

# Only the new buffers move while they are legalized
foreach inst [$block getInsts] {
  if {[dict exists $placement_status $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $placement_status $inst]} {
    $inst setPlacementStatus [dict get $placement_status $inst]
  }
}
check_placement -verbose

# New routes for every net of the new buffers
set touched {}
foreach inst $new_buffers {
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      dict set touched [get_full_name $net] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $results/reports/${stage}_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
puts "eco: [llength $new_buffers] buffers on [dict size $touched] nets"

set violations [count_route_violations $results/reports/${stage}_drc.rpt]
puts "eco: $violations violations of the router's rules"
check_macros
check_supplies
check_routed_endpoints
save_stage

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
foreach port $eco_port_paths {
  puts [format "eco: %s after, slack %.1f ps" $port [path_slack $port]]
}
report_corners
