# Slew repair on the extracted routed database

source $::env(FLOW_DIR)/scripts/open.tcl

set reports $::env(STAGE_REPORTS)

# Time on the extracted wires
# The extraction runs in a session of its own, as in the top's hold and closure stages. The nets that repair
# makes are timed without wire until they are routed.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -violators -digits 4

# Make room, and hold the placed cells
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
set before [llength [$block getInsts]]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# Repair slew and capacitance, then the timing that the new cells move
# The scan controls are cut as at global route, so that the chains' SI paths keep their hold repair.
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
set_false_path -from $scan_controls
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
report_check_types -max_slew -max_capacitance -violators -digits 4
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

# Route the nets of new, resized and moved cells
set touched {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Slew repair: [expr {[llength [$block getInsts]] - $before}] cells added, [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_slew.rpt
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_route -output_drc $reports/eco_slew_drc.rpt -droute_end_iter 20 -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "Slew repair: $markers router markers left"
if {$markers > 0} {
  error "Slew repair: $markers router markers left"
}
set open {}
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "Slew repair: [llength $open] nets left without wires: [lrange $open 0 9]"
}

# Fill again
filler_placement $::env(FILL_CELLS)
global_connect
set_case_analysis 0 $scan_controls

write_db $::env(STAGE_OUTPUT)
