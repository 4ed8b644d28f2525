# Congestion map of a globally routed database

source $::env(FLOW_DIR)/scripts/open.tcl

# Route again, since the database keeps no usage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set level_dir $::env(FLOW_DIR)/$::env(DESIGN_NAME)
if {[file exists $level_dir/pre_global_route.tcl]} {
  source $level_dir/pre_global_route.tcl
}
global_route -congestion_iterations 50

# Write the heat map by global-route cell
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
