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
set bank_channel 15.12
set bank_channel_range {14.0 17.0}
set macro_halo {1.08 1.08}

# Pins and layers
set clock_pin_layer M5
set pin_hor_layers M4
set pin_ver_layers M5
set pin_sides {{.* top}}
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
