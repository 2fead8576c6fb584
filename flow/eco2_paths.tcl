# Setup and hold paths to the spill port's marker bits and into the read
# data register's bits 0 and 1, at both corners
proc report_changed_paths {path} {
  set ends [dict create port [get_ports {spill_data[63] spill_last}] \
    register [get_pins {u_regs.hrdata\[0\]$_DFFE_PP_/D u_regs.hrdata\[1\]$_DFFE_PP_/D}]]
  set report [open $path w]
  foreach scene {slow fast} {
    foreach side {max min} {
      dict for {what pins} $ends {
        with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -to $pins \
          -group_path_count 2 -endpoint_path_count 1 -format full_clock_expanded]
        puts $report "== $scene [expr {$side eq "max" ? "setup" : "hold"}] $what\n$text"
      }
    }
  }
  close $report
}
