# Scan flops: every plain rising-edge flop becomes its SDFH twin
source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set scan_enable_term [$block findBTerm $scan_enable_port]
set scan_enable [$scan_enable_term getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  $scan_enable_term connect $scan_enable
}

# SDFHx* has the pins of DFFHQNx* (D, CLK, QN) plus SE and SI, and its QN
# gives the complement of D or, in shift, of SI. The cells differ in their
# pins, so each flop is rebuilt under its own name rather than swapped.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
    lappend kept "[$inst getName] [$master getName]"
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set report [open $results/reports/scan.txt w]
puts $report "$swapped flops swapped to scan flops"
puts $report "[llength $kept] sequential cells kept plain:"
foreach line $kept {
  puts $report "  $line"
}
close $report
puts "scan: $swapped flops swapped, [llength $kept] sequential cells kept plain"

check_supplies
save_stage
