# Slice layout settings, release 1.5 on revision A (lengths in um)
source [file dirname [info script]]/ucu_slice_spare.cfg.tcl

# Release 1.3's outline. The sixth spill queue entries add 1.8% to the
# cell area, which would take the height two grid steps up at 50%.
set slice_die_height 90.72
