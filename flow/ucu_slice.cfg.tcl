# Slice layout settings (lengths in um)

# Outline
set level_kind slice
set core_utilization 0.50
set max_utilization 0.62
set core_margin {2.16 1.08 1.08 1.08}
set outline_grid 1.08

# The slice outline follows from the unit's die: four slices in a row with
# channels between them and the top's logic in a strip along the north
set unit_slices 4
set unit_aspect 4.0
set unit_channel 10.0
set unit_edge 5.0
set unit_north_strip 45.0

# Bank row along the south edge, pin edges of each pair facing each other
set bank_macro fakeregfile_128x64
# The channel is 18 nm short of 15.12 um so that the banks' M4 pins on both
# faces of a pair each hold an M3 track. With 15.12 the mirrored banks' pins
# were reached only by V4 vias, whose M4 ends broke spacing to the banks'
# own supply bars (1,700 violations of the router's rules).
set bank_channel 15.102
set bank_channel_range {14.0 17.0}
set macro_halo {1.08 1.08}

# Pins and layers
set clock_pin_layer M5
set pin_hor_layers M4
set pin_ver_layers M5
# The scan chains leave the unit on its east edge, unregistered, so their
# slice pins sit at the east end of the north edge. From slice 0 that is the
# longest wire of the top, which missed its budget by 33 ps from mid-edge.
set pin_sides {{^scan_(in|out) top east_end} {.* top}}
set clock_port clk
set min_routing_layer M2
set max_routing_layer M6

# Power grid
set grid_pin_layer M6
set grid_top_layer M6

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 25

# Scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_clocks {{0 clk} {1 clk}}
set scan_band 2.16
set sync_first_stage {_sync\.meta}

# Placement
set place_density 0.65

# Clock tree
set clock_routing_layers M4-M6
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_max_skew 30
set clock_cluster_size 30
set tree_macro_pins {fakeregfile_128x64 {rclk wclk}}
set tree_macro_buffer BUFx12f_ASAP7_75t_R
# The chains start in the bank rows, 90 um from their scan_in pins, and the
# pins' hold, which counts from the mean, missed by 4 ps at sign-off with a
# plain port buffer, so these get a delay cell as the key inputs do at the top
set delay_input_ports {scan_in*}
set delay_input_cell HB4xp67_ASAP7_75t_R

# Repair after the tree (ps)
set setup_margin 20
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_buffer_percent 20

# Global routing. The congestion map's only hot spots are the banks' pin
# edges in the channels, where the M4 pins leave horizontally. A reduction
# of 0.3 on every layer keeps the tightest gcells there at 92% of what
# detailed routing can fill; lowering it on M6, the most used layer, or on
# all layers raised them to 106 to 122%.
set route_adjustments {M2-M6 0.3}

# Fill: the rows' implant follows each cell's flavour, so every flavour
# needs its own fillers
set filler_cells {}
foreach flavour {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
