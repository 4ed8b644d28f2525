# Congestion map of a globally routed database
# Routes the database globally again with its stage's layers and adjustments, since the router's usage is not kept
# in the database, and writes the routing congestion heat map by global-route cell as CSV.

source $::env(FLOW_DIR)/scripts/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set level_dir $::env(FLOW_DIR)/$::env(DESIGN_NAME)
if {[file exists $level_dir/pre_global_route.tcl]} {
  source $level_dir/pre_global_route.tcl
}
global_route -congestion_iterations 50
gui::dump_heatmap Routing $::env(CONGESTION_CSV)

