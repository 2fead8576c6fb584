# Global placement, then scan chains stitched by location
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Scan chains
proc net_of {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The port's present driver is a tie cell of the RTL; the chain's last flop
# takes its place
proc drive_port {port net} {
  global block
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    set iterms [$old getITerms]
    if {[llength $iterms] == 1} {
      set tie [[lindex $iterms 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    $bterm disconnect
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# The clock port behind a flop, through clock gates, buffers and inverters
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

set by_clock [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend by_clock [clock_port $inst] [concat [centre $inst] [list $inst]]
  }
}
set chains_of [dict create]
foreach entry $scan_chain_clocks {
  lassign $entry chain clock
  dict lappend chains_of $clock $chain
}
set strays [dict keys [dict remove $by_clock {*}[dict keys $chains_of]]]
if {[llength $strays]} {
  error "scan: flops on clocks without a chain: $strays"
}

# A clock's chains take equal shares of its flops in columns from west to
# east, and run through each column in bands from south to north, turning
# at each band. Every chain leaves the unit on its north or east edge and its
# last flop launches on a late clock, so it ends in the north, where it
# missed its output budget by 80 ps from the slices' bank rows.
set band [expr {round($scan_band * $dbu)}]
set report [open $results/reports/scan_chains.txt w]
set order [open $results/reports/scan_order.txt w]

# The other outline revision keeps the chains of the reference layout,
# unless its settings stitch its own (a new netlist on the same outline)
set reference_order {}
if {[info exists ::env(REFERENCE_DIR)] && $::env(REFERENCE_DIR) ne ""
    && !([info exists scan_own_order] && $scan_own_order)} {
  set file [open $::env(REFERENCE_DIR)/reports/scan_order.txt]
  while {[gets $file line] >= 0} {
    dict lappend reference_order [lindex $line 0] [lindex $line 1]
  }
  close $file
}
dict for {clock chains} $chains_of {
  set flops [lsort -integer -index 0 [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]]
  set per_chain [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
  set share 0
  foreach chain $chains {
    set members [lrange $flops [expr {$share * $per_chain}] [expr {($share + 1) * $per_chain - 1}]]
    incr share
    set ordered {}
    foreach member $members {
      lassign $member x y inst
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $row $key $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
    if {[dict size $reference_order]} {
      set ordered {}
      foreach name [dict get $reference_order $chain] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "scan: $name of the reference chain $chain is not in this netlist"
        }
        lappend ordered [list 0 0 $inst]
      }
    }

    # A synchronizer's first stage never ends a chain
    for {set last [expr {[llength $ordered] - 1}]} {$last > 0} {incr last -1} {
      if {![regexp $sync_first_stage [[lindex $ordered $last 2] getName]]} {
        break
      }
    }
    if {$last != [llength $ordered] - 1} {
      set ordered [concat [lrange $ordered 0 [expr {$last - 1}]] [lrange $ordered [expr {$last + 1}] end] [list [lindex $ordered $last]]]
    }

    set scan_in [$block findBTerm "${scan_in_port}\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${scan_in_port}\[$chain\]"]
      $scan_in connect $previous
    }
    foreach item $ordered {
      set inst [lindex $item 2]
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN]]
      puts $order [list $chain [$inst getName]]
    }
    drive_port "${scan_out_port}\[$chain\]" $previous
    if {[llength $ordered]} {
      puts $report "chain $chain on $clock: [llength $ordered] flops, from [[lindex $ordered 0 2] getName] to [[lindex $ordered end 2] getName]"
    } else {
      puts $report "chain $chain on $clock: no flops"
    }
  }
}
close $report
close $order
puts [read [open $results/reports/scan_chains.txt]]

close_placement_stage
