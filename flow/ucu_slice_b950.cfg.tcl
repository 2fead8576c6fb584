# Slice layout settings, 950 MHz grade on outline revision B (lengths in um)
source [file dirname [info script]]/ucu_slice_b.cfg.tcl

# A new netlist on B's outline: the pins stay B's, and the chains are
# stitched by this layout's own placement
set scan_own_order 1
