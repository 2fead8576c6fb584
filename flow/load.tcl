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

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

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
