# Top layout settings, revision A tapeout database (lengths in um)
source [file dirname [info script]]/ucu.cfg.tcl
source [file dirname [info script]]/top_spares.cfg.tcl

# A new synthesis in release 1.1's outline and pins: the chains are
# stitched by this layout's own placement, and revision B takes them
set scan_own_order 1
