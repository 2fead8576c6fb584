# Release 1.1 ECO on revision A's routed top (lengths in um)
source [file dirname [info script]]/ucu.cfg.tcl
source [file dirname [info script]]/eco1.cfg.tcl
