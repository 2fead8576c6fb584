# Release 1.1 ECO settings that both revisions share (lengths in um)

# Registers whose data cones change: both entries of the arbiter's skid
# buffer take the word count in bits 15 to 0. The counters are new.
set eco_changed_registers {u_spill_arbiter.u_buffer.main_data[0-15] u_spill_arbiter.u_buffer.spare_data[0-15]}

# New cells start at the arbiter's cells and go to the mean of the pins
# they connect
set eco_anchor_cells {u_spill_arbiter.*}

# Fillers come out of a square that frees this many times the new cells'
# area, and go back in after routing
set eco_free_share 4.0
set eco_slice_clearance 3.0

# The new flops' clock leaves hang on the parent net of this flop's leaf,
# and their scan chain follows it
set eco_clock_sibling {u_spill_arbiter.last_grant\[0\]$_SDFFE_PP1P_}
set eco_scan_after {u_spill_arbiter.last_grant\[0\]$_SDFFE_PP1P_}

# Setup margin of the new logic's repair (ps). The placement's estimate
# read the paths from the far spill queues 50 ps early or more, so the
# first repair keeps more in hand; the round on extracted wires keeps the
# flow's own margin.
set eco_setup_margin 80
set eco_routed_setup_margin 20

# The constraints' setup uncertainty (ps), which the new logic's repair
# raises by its margin at the registers that the new logic feeds
set clock_uncertainty_setup 35
