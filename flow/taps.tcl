# Well taps
source $::env(FLOW_DIR)/load.tcl

lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]
set reach [expr {round($tap_reach * $dbu)}]

proc tap_centres {} {
  global block tap_master
  set centres [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      set box [$inst getBBox]
      dict lappend centres [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return $centres
}

proc row_centres {centres row} {
  set box [$row getBBox]
  set found {}
  if {[dict exists $centres [$box yMin]]} {
    foreach centre [dict get $centres [$box yMin]] {
      if {$centre >= [$box xMin] && $centre <= [$box xMax]} {
        lappend found $centre
      }
    }
  }
  return [lsort -integer $found]
}

# Rows narrower than 14 um beside macros get no taps from tapcell. We walk
# every row piece from west to east and add a tap wherever a site lies
# farther than tap_reach from the nearest tap of its own row.
set centres [tap_centres]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x_min [$box xMin]
  set x_max [$box xMax]
  set site_width [[$row getSite] getWidth]
  if {$x_max - $x_min < $tap_width} {
    continue
  }
  set new {}
  set uncovered $x_min
  foreach centre [concat [row_centres $centres $row] [list [expr {$x_max + 2 * $reach + $tap_width}]]] {
    while {$centre - $uncovered > $reach + $tap_width && $uncovered < $x_max} {
      set want [expr {min($uncovered + $reach, $x_max - $tap_width / 2)}]
      set site_x [expr {$x_min + (($want - $tap_width / 2 - $x_min) / $site_width) * $site_width}]
      set site_x [expr {max($x_min, $site_x)}]
      lappend new $site_x
      set uncovered [expr {$site_x + $tap_width / 2 + $reach}]
    }
    set uncovered [expr {max($uncovered, $centre + $reach)}]
  }
  foreach site_x $new {
    set inst [odb::dbInst_create $block $tap "TAP_row_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $site_x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
  }
}
puts "taps: $added added in row pieces that tapcell left uncovered"
global_connect

# Coverage: the largest distance from any site to a tap of its own row
set centres [tap_centres]
set worst 0
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found [row_centres $centres $row]
  if {![llength $found]} {
    incr bare
    continue
  }
  set gap [expr {max([lindex $found 0] - [$box xMin], [$box xMax] - [lindex $found end])}]
  for {set i 1} {$i < [llength $found]} {incr i} {
    set gap [expr {max($gap, ([lindex $found $i] - [lindex $found $i-1]) / 2)}]
  }
  set worst [expr {max($worst, $gap)}]
}
puts [format "taps: every site within %.2f um of a tap of its row; %d rows without a tap" \
  [expr {double($worst) / $dbu}] $bare]
if {$bare || $worst > $reach + $tap_width} {
  error "taps: rows beyond the reach of their taps"
}

check_macros
check_supplies
save_stage
