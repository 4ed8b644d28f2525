# dcn_top pass-through legs alone

# The global-route estimate read the worst input leg 60 ps under its extraction in release 1.0 (280.0 ps in run
# top-grt-7, 340.0 ps in top-signoff-9), so an outline's legs are routed as the channel stage routes them and
# extracted, on the clock-tree database with every other net set aside.

source $::env(FLOW_DIR)/scripts/open.tcl

set reports $::env(STAGE_REPORTS)
set tech [ord::get_db_tech]
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/channel_tracks.tcl

# Set every other signal net aside: the routers leave special nets alone
set legs 0
set aside 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set leg 0
  foreach port [$net getBTerms] {
    if {[string match pt_* [$port getName]]} {
      set leg 1
    }
  }
  if {$leg} {
    incr legs
  } else {
    $net setSpecial
    incr aside
  }
}
puts "Legs: $legs nets routed, $aside set aside"
if {$legs != 514} {
  error "expected 514 pass-through legs, found $legs"
}

# Route them with the channel stage's layers and adjustments
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
foreach layer {M4 M6} {
  set_global_routing_layer_adjustment $layer 0
}
global_route -congestion_report_file $reports/congestion_legs.rpt
detailed_route -output_drc $reports/legs_drc.rpt -droute_end_iter 20 -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "Legs: $markers router markers left"

# Extract the legs and write what the drivers' report reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $::env(LEGS_DIR)
write_spef $::env(LEGS_DIR)/legs.spef
write_verilog $::env(LEGS_DIR)/dcn_top.v
write_db $::env(STAGE_OUTPUT)
