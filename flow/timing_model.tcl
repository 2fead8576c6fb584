# Timing model of the block at one corner
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_FILE)
