# dcn_top channel legs on the routed database

source $::env(FLOW_DIR)/scripts/open.tcl

set reports $::env(STAGE_REPORTS)
set tech [ord::get_db_tech]

# Find the channels and block every third M4 and M6 track along them
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/channel_tracks.tcl

# Take the fill out while the router works, as the hold stage does
remove_fillers
clear_clock_rules $block

# Route the legs again
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
foreach layer {M4 M6} {
  set_global_routing_layer_adjustment $layer 0
}
global_route -start_incremental
set rerouted 0
foreach port [$block getBTerms] {
  if {[string match pt_* [$port getName]]} {
    set wire [[$port getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "Channel legs: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_channels.rpt

# A start can stop on a pin without access point (DRT-1231): that net's wires come out and the router starts again.
set attempt 1
while 1 {
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_channels_drc.rpt -droute_end_iter 20 -verbose 1} message]
  set output [utl::redirectStringEnd]
  puts $output
  if {!$failed} break
  if {$attempt >= $::env(ROUTE_REPAIR_ATTEMPTS) || ![regexp {Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name]} {
    error "Channel legs: routing stopped: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Channel legs: rerouting [$net getName] for the blocked pin $inst_name/$pin_name"
  incr attempt
}
set markers [drt::detailed_route_num_drvs]
puts "Channel legs: $markers router markers left"
if {$markers > 0} {
  error "Channel legs: $markers router markers left"
}

# Fill again
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(STAGE_OUTPUT)
