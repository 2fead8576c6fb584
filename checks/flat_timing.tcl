# Flat timing of the unit in one mode: the top's final netlist with every slice linked to its own
set mode $::env(MODE)
set out $::env(OUT_DIR)
file mkdir $out
set misses {}

# Libraries of both corners. The kit holds the FF SIMPLE RVT library twice,
# under two dates, and we read the same copy as the layout flow.
set slow_libs [concat $::env(LIBS_SLOW) $::env(MACRO_LIBS)]
set fast_libs [concat [lsearch -all -inline -not $::env(LIBS_FAST) *_250407.*] $::env(MACRO_LIBS)]
foreach lib [lsort -unique [concat $slow_libs $fast_libs]] {
  read_liberty $lib
}

# Netlists. Taps, fillers and decap cells have no Liberty view, so they
# are read as empty modules.
set physical $out/physical_cells.v
set file [open $physical w]
set cells {TAPCELL_ASAP7_75t_R}
foreach flavour {R L SL} {
  foreach kind {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend cells ${kind}_ASAP7_75t_$flavour
  }
}
foreach cell $cells {
  puts $file "module $cell;\nendmodule"
}
close $file
read_verilog $physical
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes ucu
set slices [get_cells -filter "ref_name == ucu_slice" *]
if {[llength $slices] != 4} {
  error "flat timing: [llength $slices] slice instances linked, not 4"
}

# Parasitics of both levels under one name, which both corners time, since
# the kit has one extraction model
read_spef -name flat $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -name flat -path [get_full_name $slice] $::env(SLICE_SPEF)
}
define_scene slow -liberty $slow_libs -spef flat
define_scene fast -liberty $fast_libs -spef flat

# Every net with a load must be annotated. Unused outputs, such as the full
# adders' CON, drive nets without wires.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    if {$line ne "" && ![regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      error "flat timing: unexpected line in the annotation report: $line"
    }
    continue
  }
  # A port's net has the port's name, and a pin may have no net at all
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets $name]
  } else {
    error "flat timing: the annotation report names $name, neither pin nor port"
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "flat timing: [llength $unannotated] loaded nets without parasitics, such as [lindex $unannotated 0]"
}

# Constraints of the mode, after the clock trees are built. A constraint
# that names a missing object only warns, so any message stops the check.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  with_output_to_variable messages [list read_sdc $sdc]
  if {[regexp -line -nocase {^.*\m(warning|error)\M.*$} $messages message]} {
    error "flat timing: $sdc: $message"
  }
}

# The bank macros sit in the slices, whose own constraints derate their
# typical-only view. The top's constraints don't name them, so we add the
# same 10% here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Every endpoint timed
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set open {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} {
    continue
  }
  lappend open $name
}
if {[llength $open]} {
  lappend misses "[llength $open] unconstrained endpoints, such as [lindex $open 0]"
}

# scan_en is free in shift, so setup and hold must be timed at the test
# enable of every scan flop and clock gate. The spare flops' enables are
# tied, and a constant has no paths.
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ SDFH* || ref_name =~ ICG*"]
  set enables [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  set driven [lmap pin $enables {expr {[sta::pin_sim_logic_value $pin] in {0 1} ? [continue] : $pin}}]
  set report [open $out/scan_enable.txt w]
  set line [format "shift: %d of %d SE pins are not tied" [llength $driven] [llength $enables]]
  puts $line
  puts $report $line
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set found [find_timing_paths -path_delay $side -to $driven -group_path_count [llength $driven] \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set timed {}
    foreach path $found {
      if {[get_full_name [get_property $path startpoint]] eq "scan_en"} {
        dict set timed [get_full_name [get_property $path endpoint]] 1
      }
    }
    set worst [expr {[llength $found] ? [format "%.1f ps" [tcl::mathfunc::min {*}[lmap path $found {get_property $path slack}]]] : "none"}]
    set line [format "shift: scan_en %s timed at %d SE pins, worst slack %s" $check [dict size $timed] $worst]
    puts $line
    puts $report $line
    set missing [lmap pin $driven {expr {[dict exists $timed [get_full_name $pin]] ? [continue] : [get_full_name $pin]}}]
    if {[llength $missing]} {
      puts $report "no $check path from scan_en: [join $missing { }]"
      lappend misses "scan_en $check untimed at [llength $missing] SE pins, such as [lindex $missing 0]"
    }
  }
  close $report
}

# Setup and hold at each corner
set report [open $out/$mode.txt w]
foreach scene {slow fast} {
  foreach side {max min} {
    set found [sta::find_scene $scene]
    set worst [expr {1e12 * [sta::worst_slack_scene $found $side]}]
    set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $found $side]}]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set line [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $scene $check $worst $total]
    puts $line
    puts $report $line
    if {$worst < 0} {
      lappend misses [format "%s %s slack %.1f ps" $scene $check $worst]
    }
  }
}
close $report
set paths $out/${mode}_paths.txt
report_checks -scenes slow -path_delay max -group_path_count 3 -format full_clock_expanded > $paths
report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock_expanded >> $paths

# Slack at the end marker's ports and at the read data register's bits 0 and
# 1, which release 1.4's ECO changes; a constant port has no path
set report [open $out/${mode}_marker.txt w]
set ends [list [get_ports spill_last] [get_ports {spill_data[63]}] \
  [get_pins {u_regs.hrdata\[0\]$_DFFE_PP_/D}] [get_pins {u_regs.hrdata\[1\]$_DFFE_PP_/D}]]
foreach end $ends {
  set name [get_full_name $end]
  foreach scene {slow fast} {
    foreach side {max min} {
      set found [find_timing_paths -scenes $scene -path_delay $side -to $end]
      set slack [expr {[llength $found] ? [format "%.1f ps" [get_property [lindex $found 0] slack]] : "no path"}]
      puts $report [format "%s %s %s %s: %s" $mode $scene [expr {$side eq "max" ? "setup" : "hold"}] $name $slack]
    }
  }
}
close $report

# Insertion delay and skew at SS, from each clock port to every flop and
# macro clock pin, through the slices, in the functional mode
if {$mode eq "func"} {
  set banks [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
  set spill_rams [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
  set macro_pins [concat [get_pins -of_objects $banks -filter "lib_pin_name == rclk"] \
    [get_pins -of_objects $banks -filter "lib_pin_name == wclk"] \
    [get_pins -of_objects $spill_rams -filter "lib_pin_name == clk"]]
  if {[llength $macro_pins] != 68} {
    error "flat timing: [llength $macro_pins] macro clock pins, not 68"
  }
  set arrivals [open $out/clock_arrivals.txt w]
  set report [open $out/insertion.txt w]
  foreach clock {clk hclk} {
    set sinks [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]]
    if {$clock eq "clk"} {
      set sinks [concat $sinks $macro_pins]
    }
    set head "($clock ^) r "
    set times {}
    set earliest 1e9
    foreach pin $sinks {
      with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "flat timing: no arrival of $clock at [get_full_name $pin]"
      }
      lappend times [list $late [get_full_name $pin]]
      set earliest [expr {min($earliest, $early)}]
      puts $arrivals [format "%-5s %9.1f %9.1f  %s" $clock $early $late [get_full_name $pin]]
    }
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] first first_pin
    lassign [lindex $times end] last last_pin
    set skew [expr {$last - $first}]
    set lines [list \
      [format "%s: %d clock pins at SS, late arrival %.1f to %.1f ps" $clock [llength $times] $first $last] \
      [format "%s: insertion delay %.1f ps (limit 600) at %s" $clock $last $last_pin] \
      [format "%s: skew %.1f ps (limit 100), earliest at %s" $clock $skew $first_pin] \
      [format "%s: early arrival from %.1f ps, %.1f ps below the latest with the derates" $clock $earliest [expr {$last - $earliest}]]]
    foreach line $lines {
      puts $line
      puts $report $line
    }
    if {$last > 600} {
      lappend misses [format "%s insertion delay %.1f ps" $clock $last]
    }
    if {$skew > 100} {
      lappend misses [format "%s skew %.1f ps" $clock $skew]
    }
  }
  close $arrivals
  close $report
}

if {[llength $misses]} {
  puts "flat timing $mode: FAIL ([join $misses {; }])"
  exit 1
}
puts "flat timing $mode: PASS"
exit 0
