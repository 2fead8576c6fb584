# Top layout settings, release 1.5's 950 MHz grade on revision B (lengths in um)
source [file dirname [info script]]/ucu_b950.cfg.tcl
