# Port paths buffered again on the routed top: revision B's stage
source [file dirname [info script]]/ucu_b.eco.tcl
