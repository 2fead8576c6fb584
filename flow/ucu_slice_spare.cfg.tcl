# Slice layout settings, revision A tapeout database (lengths in um)
source [file dirname [info script]]/ucu_slice.cfg.tcl
source [file dirname [info script]]/slice_spares.cfg.tcl

# A new synthesis in release 1.0's outline and pins: the chains are
# stitched by this layout's own placement, and revision B takes them
set scan_own_order 1
