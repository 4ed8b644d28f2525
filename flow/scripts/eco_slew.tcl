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
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators -digits 4
set violators_report [utl::teeStringEnd]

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

# Split the far loads of each net over the slew limit onto a buffer of their own
# Repair here times the nets that it changes without wire, so on the extraction of slice-final-9 it took the
# bank select net u_bank0/net16998 (a BUFx10 to 63 AO21 gates) only from 0.344 to 0.320 ns at SS, and a second
# round changed nothing (runs slice-slew-1 and slice-slew-2). The pins over the limit were the net's farthest,
# 40 to 50 um from the driver at the far corner of bank 0's select gates. Each such net's loads are parted in
# two groups by their place, one seeded at the driver and one at the farthest load; the far group goes on a
# SLEW_SPLIT_BUFFER at its centre, so the driver keeps the near group and one buffer input, and the far loads
# hang on a short net of their own. Every net over the limit on the extracted wires is split; a net with one
# load is left to repair_design.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set split_nets [dict create]
foreach line [split $violators_report "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      error "Slew repair: pin $pin_name of the violator report was not found"
    }
    set net [get_nets -of_objects $pin]
    dict set split_nets [get_full_name $net] $net
  }
}
set split 0
dict for {net_name net} $split_nets {
  set driver NULL
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads [list $pin $iterm [pin_xy $iterm]]
    }
  }
  if {$driver eq "NULL" || [llength $loads] < 2} continue
  set near [pin_xy $driver]
  set far $near
  foreach load $loads {
    if {[distance [lindex $load 2] $near] > [distance $far $near]} {
      set far [lindex $load 2]
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    set far_group {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [lindex $load 2] x y
      if {[distance [list $x $y] $far] < [distance [list $x $y] $near]} {
        lappend far_group $load
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set far [list [expr {$sum_x / [llength $far_group]}] [expr {$sum_y / [llength $far_group]}]]
  }
  lassign $far x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  insert_buffer -buffer_cell $::env(SLEW_SPLIT_BUFFER) -net $net -load_pins [lmap load $far_group {lindex $load 0}] \
    -location $location -buffer_name slewsplit_$split -net_name slewsplit_net_$split
  puts "Slew repair: $net_name split, [llength $far_group] of [llength $loads] loads onto a buffer at\
    ([format %.2f [lindex $location 0]], [format %.2f [lindex $location 1]]) um"
  incr split
}
puts "Slew repair: $split nets split"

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
