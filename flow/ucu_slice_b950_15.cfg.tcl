# Slice layout settings, release 1.5's 950 MHz grade on revision B (lengths in um)
source [file dirname [info script]]/ucu_slice_b950.cfg.tcl

# Release 1.2's outline
set slice_die_height 81.00
