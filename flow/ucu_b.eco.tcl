# Port paths buffered again on revision B's routed top (lengths in um)

# The scan ports stand on the east edge and the chains of slice 0 begin and
# end 420 um to the west. In A the global-route repair left each of these
# paths eight evenly spaced buffers. In B it left twenty, some a few um
# apart, and they missed setup in the functional mode by up to 76 ps. The
# ECO takes those buffers out and lays one chain of equal buffers at equal
# steps, as in A.
set eco_port_paths {scan_in[0] scan_in[1] scan_out[0] scan_out[1]}
set eco_buffer_cell BUFx12f_ASAP7_75t_SL
set eco_buffer_step 55
