# Top layout settings, revision B tapeout database (lengths in um)
source [file dirname [info script]]/ucu_b.cfg.tcl
source [file dirname [info script]]/top_spares.cfg.tcl

# Revision A's layout names the groups and gives their regions and clocks
set spare_names_from_reference 1
