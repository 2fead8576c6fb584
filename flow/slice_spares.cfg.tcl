# Spare groups and decap fill of the slice's tapeout databases (lengths in um)

# Groups by region: name, clock, count and the registers that place them.
# The control logic that late fixes touch most gets groups of its own, and
# each bank pair's T1 loop one at its forward registers, in the channel
# between the pair.
set spare_regions {
  {sequencer clk 2 {u_sequencer.* u_spill_merge.*}}
  {merge clk 1 {u_merge.*}}
  {compaction clk 1 {u_compact.*}}
  {router clk 2 {u_router.*}}
  {forward01 clk 1 {g_bank?0?.u_bank.forward_* g_bank?1?.u_bank.forward_*}}
  {forward23 clk 1 {g_bank?2?.u_bank.forward_* g_bank?3?.u_bank.forward_*}}
  {forward45 clk 1 {g_bank?4?.u_bank.forward_* g_bank?5?.u_bank.forward_*}}
  {forward67 clk 1 {g_bank?6?.u_bank.forward_* g_bank?7?.u_bank.forward_*}}
}

# Reach groups cover the rest. Every logic cell must end within 25 um of a
# group; the placement aims at 19, which leaves room for the bins' size and
# for legalization.
set spare_bin 3
set spare_radius 19
set spare_max_groups 24

# Decap cells of the fill
source [file join [file dirname [info script]] decap.cfg.tcl]
