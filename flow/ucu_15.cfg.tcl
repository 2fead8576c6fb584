# Top layout settings, release 1.5 on revision A (lengths in um)
source [file dirname [info script]]/ucu_spare.cfg.tcl
