# Release 1.1 ECO on revision B's routed top (lengths in um)
source [file dirname [info script]]/ucu_b.cfg.tcl
source [file dirname [info script]]/eco1.cfg.tcl
