# Power grid
source $::env(FLOW_DIR)/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# In a moved frame the horizontal straps keep the reference's coordinates
set die_y0 [expr {double([[$block getDieArea] yMin]) / $dbu}]
proc frame_offset {layer offset pitch} {
  global die_y0
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] ne "HORIZONTAL"} {
    return $offset
  }
  set moved [expr {fmod($offset - $die_y0, $pitch)}]
  return [expr {$moved < 0 ? $moved + $pitch : $moved}]
}

# Rails on M1 and M2 under every row, straps on M5 and M6
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [frame_offset M6 0.513 5.4]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level_kind eq "top"} {
  # Mesh on M7 to M9 over the whole die. The via pitches keep the cuts
  # apart as the kit's rules ask: pdngen's default arrays put V6 cuts 34 nm
  # apart, and V8 arrays break the GDS check.
  foreach {layer width spacing pitch offset} $mesh {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
      -offset [frame_offset $layer $offset $pitch]
  }
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The slices' supply pins are their M6 straps, reached from M7 straps
  define_pdn_grid -name slices -macro -cells $slice_macro -voltage_domains CORE -grid_over_pg_pins
  foreach {layer width spacing pitch offset} $slice_mesh {
    add_pdn_stripe -grid slices -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
  if {[llength $slice_mesh]} {
    add_pdn_connect -grid slices -layers {M7 M8}
  }
}

# SRAM supply pins are M4 bars across the macro. Each takes 3 mW, and fed
# from the core's M5 straps alone the banks dropped 0.77% (VDD) and 0.94%
# (VSS) against the slice's 0.5%, so M5 is denser over the macros, where no
# signal needs it, and joins the M6 straps above. The straps keep the core's
# 0.12 um width, because at 0.216 um their M4 via enclosures broke M4.W.3.
define_pdn_grid -name srams -macro -cells {fakeregfile_128x64 fakeram_256x64} -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.36 -pitch 0.96 -offset 0.48
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage
