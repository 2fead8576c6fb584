# Top layout settings, outline revision B (lengths in um)
source [file dirname [info script]]/ucu.cfg.tcl

set unit_aspect 4.5

# In B's tree the drain stage above slice 2 sits on a late branch: its
# spare gate's leaf buffers drive long wires in the strip's crowded middle,
# and with routed wires its registers were clocked 50 ps after the other
# drain stages' at SS, for a flat skew of 113 ps, although the placement
# estimate at the tree stage put them within 7 ps of the slices' mean. Its
# gates therefore move up a level, which the estimate shows as 27 ps ahead
# of the mean, so they may lead it by up to 45 ps there.
lappend gate_targets {gen_slice*2*.u_drain_stage.u_buffer.u_*_gate.u_icg 25 45}
