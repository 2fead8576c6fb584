# Release 1.4 metal-only ECO on revision B's tapeout top (lengths in um)
source [file dirname [info script]]/ucu_b_spare.cfg.tcl
