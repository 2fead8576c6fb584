# Top layout settings, 950 MHz grade on outline revision B (lengths in um)
source [file dirname [info script]]/ucu_b.cfg.tcl

# A new netlist on B's outline: the pins stay release 1.1's, and the
# chains are stitched by this layout's own placement
set scan_own_order 1

# At 1052 ps the tree stage's repair took res_ready's port buffer out to
# gain its delay, which left the port on logic (sign-off's electrical port
# buffer item failed, run r10), so the port buffers stay through repair
set keep_port_buffers 1
