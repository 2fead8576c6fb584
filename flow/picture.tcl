# Picture of a stage's DEF: cells, macros and pins, without the supply grid
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# A detail of one area (um) is drawn at a finer scale
set area_options {-resolution 0.1}
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  set area_options [list -resolution 0.04 -area $::env(IMAGE_AREA)]
}
save_image {*}$area_options \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
