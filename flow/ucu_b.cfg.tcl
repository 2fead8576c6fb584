# Top layout settings, outline revision B (lengths in um)
source [file dirname [info script]]/ucu.cfg.tcl

set unit_aspect 4.5
