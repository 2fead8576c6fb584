# Abstract of the block for the level above
source $::env(FLOW_DIR)/load.tcl

write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
