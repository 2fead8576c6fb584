# Spare groups and decap fill of the top's tapeout databases (lengths in um)

# Groups by region: name, clock, count and the registers that place them.
# The register file's groups have their flop on hclk.
set spare_regions {
  {registers hclk 2 {u_regs.* u_fabric_reset_sync.* u_core_reset_fabric*}}
  {staging clk 4 {gen_slice*.u_staging.*}}
  {drain clk 4 {gen_slice*.u_drain_stage.*}}
  {spill_queues clk 4 {gen_slice*.u_spill_queue.*}}
  {arbiter clk 1 {u_spill_arbiter.*}}
  {statistics clk 2 {u_stats.*}}
  {spill_out clk 2 {u_spill_port.*}}
}

# Reach groups cover the rest, the channels' port buffers among them. Every
# logic cell must end within 40 um of a group; the placement aims at 30.
set spare_bin 6
set spare_radius 30
set spare_max_groups 40

# Decap cells of the fill
source [file join [file dirname [info script]] decap.cfg.tcl]
