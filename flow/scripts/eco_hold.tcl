# Hold repair on the routed database

source $::env(FLOW_DIR)/scripts/open.tcl

set reports $::env(STAGE_REPORTS)

# Time on the extracted wires
# Hold between the two clocks moved by about 25 ps from the global-route estimate to the extracted layout, after
# the last repair that the estimate could guide. The extraction runs in a session of its own, since it drops the
# router's patches, and the router then stops on the broken nets.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
report_worst_slack -min
report_tns -min

# Make room for new buffers, and hold the placed cells
remove_fillers
clear_clock_rules $block
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
set before [llength [$block getInsts]]

# Repair hold in both modes, as the clock tree stage does
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
set_false_path -from $scan_controls
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement

# Route the nets of the new buffers again
# With no cell added the routed database stands as it is. A run that leaves router markers stops the stage,
# and the flow goes on with the database before it, since a short costs more than a hold miss that sign-off
# reports (run top-hold-4 stalled at 183 markers).
set added [expr {[llength [$block getInsts]] - $before}]
if {$added == 0} {
  puts "Hold repair: no cell added, nothing routed again"
  global_route -end_incremental
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
} else {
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
  puts "Hold repair: $added cells added, [llength $touched] nets routed again"
  global_route -end_incremental
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  # A start can stop on a pin without access point (DRT-1231), as in route repair: that net's wires come out and
  # the router starts again.
  set attempt 1
  while 1 {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco_hold_drc.rpt -droute_end_iter 20 -verbose 1} message]
    set output [utl::redirectStringEnd]
    puts $output
    if {!$failed} break
    if {$attempt >= $::env(ROUTE_REPAIR_ATTEMPTS) || ![regexp {Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name]} {
      error "Hold repair: routing stopped: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "Hold repair: no instance $inst_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Hold repair: rerouting [$net getName] for the blocked pin $inst_name/$pin_name"
    incr attempt
  }
  set markers [drt::detailed_route_num_drvs]
  puts "Hold repair: $markers router markers left"
  if {$markers > 0} {
    error "Hold repair: $markers router markers left"
  }
}

# Fill again and report on the new estimate
filler_placement $::env(FILL_CELLS)
global_connect
set_case_analysis 0 $scan_controls
report_worst_slack -min
report_tns -min

write_db $::env(STAGE_OUTPUT)
