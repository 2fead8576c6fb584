# Slice layout settings, release 1.5 on revision B (lengths in um)
source [file dirname [info script]]/ucu_slice_b_spare.cfg.tcl

# Release 1.3's outline on revision B
set slice_die_height 81.00
