# Worst setup path (ps) of each class of a level's stage, at the slow corner, with
# the level's layout constraints (scan_en free, or held at 0 with CLASS_MODE=func). A placed stage is timed with
# ideal clocks and placement parasitics, a stage after the tree with
# propagated clocks, a globally routed one with global-route parasitics and
# a routed one with extracted parasitics. Each class
# names its start and end points; a class with no path fails the report.
# After the tree the constraints propagate the clocks and count the port
# budgets from the mean arrival, as in the flow's later stages
set stage_name [file rootname [file tail $::env(INPUT)]]
set ::clock_tree_built [regexp {^[4567]_} $stage_name]
source $::env(FLOW_DIR)/load.tcl

set report_file $::env(CLASS_REPORT)
if {$::env(CLASS_MODE) eq "func"} {
  foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]]} {
      set_case_analysis 0 [get_ports $port]
    }
  }
} elseif {$::env(CLASS_MODE) ne ""} {
  error "classes: unknown mode $::env(CLASS_MODE)"
}
if {[regexp {^5_[23]|^6_|^7_3} $stage_name]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} elseif {[regexp {^5_|^7_} $stage_name]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Classes: name, then -from and -to objects by pattern
proc pins_of {pattern} {
  return [get_pins -quiet -hierarchical $pattern]
}
proc cells_of {pattern} {
  return [get_cells -quiet -hierarchical $pattern]
}

if {$level_kind eq "slice"} {
  set classes {
    {run_head_to_pass_count {cells u_run_hash.head_q*} {cells u_compact.out_passes_without_last*}}
    {t1_loop {cells *u_table.u_ram} {pins *u_table.u_ram/wdata_in*}}
    {inputs {ports *} {any}}
    {outputs {any} {ports *}}
    {all {any} {any}}
  }
} else {
  set classes {
    {drain_chain {cells gen_slice*.u_drain_stage.*} {cells gen_slice*.u_drain_stage.*}}
    {spill_wires {cells gen_slice*.u_spill_queue.*} {cells u_spill_arbiter.*}}
    {scan_in_ports {ports scan_in*} {any}}
    {scan_out_ports {any} {ports scan_out*}}
    {hresetn_input {ports hresetn} {any}}
    {into_fabric_reset_sync {any} {cells u_fabric_reset_sync.meta*}}
    {key_inputs {ports key*} {any}}
    {result_outputs {any} {ports res_*}}
    {spill_outputs {any} {ports spill_*}}
    {ahb_ports {ports {h*}} {any}}
    {ahb_outputs {any} {ports {h*}}}
    {all {any} {any}}
  }
}

proc objects {spec} {
  lassign $spec kind pattern
  switch $kind {
    any { return {} }
    ports { return [get_ports -quiet $pattern] }
    cells { return [cells_of $pattern] }
    pins { return [pins_of $pattern] }
  }
  error "classes: unknown kind $kind"
}

set out [open $report_file w]
puts $out [format "%-24s %9s  %s" class "slack ps" "worst path"]
set failed 0
foreach class $classes {
  lassign $class name from to
  set arguments [list -path_delay max -group_path_count 1 -sort_by_slack]
  foreach {flag spec} [list -from $from -to $to] {
    if {[lindex $spec 0] eq "any"} {
      continue
    }
    set found [objects $spec]
    if {![llength $found]} {
      puts $out [format "%-24s %9s  %s matches nothing" $name FAIL $spec]
      set failed 1
      continue
    }
    lappend arguments $flag $found
  }
  set paths [find_timing_paths {*}$arguments]
  if {![llength $paths]} {
    puts $out [format "%-24s %9s  no timed path" $name FAIL]
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-24s %9.1f  %s -> %s" $name $slack $start $end]
}
set violators [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
puts $out [format "%-24s %9.1f  over %d endpoints below zero" total_negative \
  [expr {1e12 * [sta::total_negative_slack_cmd max]}] [llength $violators]]
foreach path [lrange $violators 0 19] {
  puts $out [format "  %9.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
puts [read [open $report_file]]
if {$failed} {
  error "classes: a class found no path, listed above"
}
