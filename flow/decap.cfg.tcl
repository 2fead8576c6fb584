# Decap cells of the tapeout databases' fill, largest first, in every
# flavour for the rows' implant (read by both levels' spare configurations)
set decap_cells {}
foreach size {10 6 4 2 1} {
  foreach flavour {R L SL} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$flavour
  }
}
