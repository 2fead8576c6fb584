# Release 1.4 metal-only ECO on revision A's tapeout top (lengths in um)
source [file dirname [info script]]/ucu_spare.cfg.tcl
