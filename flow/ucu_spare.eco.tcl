# Port paths buffered again on revision A's routed tapeout top. Its new
# layout left the scan ports' paths to slice 0 up to 35 ps short in the
# functional mode, as revision B's did in release 1.0, so it takes B's stage.
source [file dirname [info script]]/ucu_b.eco.tcl
