# Top layout settings (lengths in um)

# Outline: four slices in a row along the south, the top's logic and the
# spill SRAMs in a strip along the north
set level_kind top
# The slices fill most of the core, so its utilization counts them in
set core_utilization 0.70
set max_utilization 0.80
set core_margin {0 1.08 1.08 1.08}
set outline_grid 1.08
set place_grid 0.432
set unit_slices 4
set unit_aspect 4.0
set unit_channel 10.0
set max_channel 12.0
set unit_edge 5.0
set unit_north_strip 45.0
set max_slice_lift 0.5


# Blocks and macros
set slice_macro ucu_slice
set spill_macro fakeram_256x64
set macro_halo {1.08 1.08}

# Pins and layers
set clock_pin_layer M5
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set pin_sides {
  {^key([0-9])_ top slice}
  {^res_ left}
  {^spill_ bottom centre_channel}
  {^rst_n$ top centre}
  {^(h|scan_|test_mode) right}
}
set clock_port clk
set min_routing_layer M2
set max_routing_layer M7

# Power grid
set grid_pin_layer M9
set grid_top_layer M9

# Supply mesh above M6: layer, width, spacing, pitch and offset of each net's
# straps. The M9 straps lie under the processor's bumps, one a rail every
# 50 um, at x = 12.28 um (VDD) and 9.08 um (VSS) and steps of 50 um.
set mesh {
  M7 0.544 0.544 10.8 2.0
  M8 2.0 1.125 6.25 2.0
  M9 2.0 1.125 6.25 8.0
}
# Extra straps over the slices, with V6 arrays at every crossing of the
# slices' M6 straps
set slice_mesh {M7 0.544 0.536 2.16 0.3}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 25

# Scan: the slices' chains pass through the top; the top's own flops form
# one chain a clock, and no chain ends on a synchronizer's first stage
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_clocks {{8 clk} {9 hclk}}
set scan_band 2.16
set sync_first_stage {_sync\.meta}

# Placement
set place_density 0.55

# Clock tree. The trunk to the four slices spans the die, so the tree may
# use M7 too, and its larger buffers brought the slices' clock pins from
# about 220 to 200 ps at SS.
set clock_routing_layers M4-M7
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_max_skew 30
set clock_cluster_size 30
set tree_macro_pins {fakeram_256x64 {clk}}
set tree_macro_buffer BUFx12f_ASAP7_75t_R

# Clock gates of the staging registers, moved up the tree until their
# registers lead the slices' registers by the first figure (ps, SS), and back
# down a level if they lead them by more than the second. Moving the other
# gates up as well loaded the trunk and made the drain stage's registers
# later still, and a lead of 10 ps put the unit's skew at 98 ps.
set gate_targets {
  {*u_staging.u_*_gate.u_icg 0 25}
}

# Key inputs' port buffers
set delay_input_ports {key*}
set delay_input_cell HB4xp67_ASAP7_75t_R

# Repair after the tree (ps)
set setup_margin 20
set hold_margin 10
# The key inputs' staging registers: hold uncertainty (ps) in the flow, the
# constraints' 8 ps and 20 ps more. The flat unit's reference register is
# clocked 20 ps earlier at FF than the top's alone (225.4 against 245.1 ps at
# the same key input), and with the constraints' figure alone the flat unit
# missed input hold by 5.3 ps (allow_port_hold in corners.tcl).
set port_hold_registers {*u_staging.*}
set port_hold_uncertainty 28
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# With delay cells as the key input buffers, hold repair needs about a fifth
# of the top's cells, the default share
set hold_buffer_percent 20

# The slices' scan chains cross the strip to the east edge unregistered, some
# 440 um, and repair at the default effort left them 90 ps short at routing
set repair_options {-effort high -close_reachable 1}

# M8 and M9 carry only the supply mesh, and the platform gives them no
# resistance, which stops the grid's drop analysis. These are the extraction
# rules' values, with M7's capacitance.
set extra_layer_rc {M8 {0.0084 0.147} M9 {0.0089 0.147}}

# Fill
set filler_cells {}
foreach flavour {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Global routing. Over the slices only M7 is free, and it carries 2% of the
# demand, so its reduction is lowered to 0.1. The hot spot is the mouth of
# the centre channel, where the spill path turns south: 0.3 on M2 to M6, as
# in the slice, keeps it at 91% of what detailed routing can fill, and 0.2
# raised it to 106%.
set route_adjustments {M2-M6 0.3 M7 0.1}
