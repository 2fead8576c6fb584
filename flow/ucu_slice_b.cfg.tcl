# Slice layout settings, outline revision B (lengths in um)
source [file dirname [info script]]/ucu_slice.cfg.tcl

# The south edge moves north by the strip that takes the slice from 50% to
# 56% at the floorplan, so the unit's die is 4.5 times as wide as tall
set core_utilization 0.56
set max_utilization 0.68
set unit_aspect 4.5
