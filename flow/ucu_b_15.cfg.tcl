# Top layout settings, release 1.5 on revision B (lengths in um)
source [file dirname [info script]]/ucu_b_spare.cfg.tcl
