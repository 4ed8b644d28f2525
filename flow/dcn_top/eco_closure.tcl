# dcn_top closure on the routed database: far clock sinks, driver sizes and hold behind the slices

source $::env(FLOW_DIR)/scripts/open.tcl

set reports $::env(STAGE_REPORTS)

# Time on the extracted wires
# The extraction of the stage before runs in a session of its own, as in the hold stage. The flow's extraction
# gave the same slews as sign-off's to the picosecond in run top-signoff-5. A placement estimate besides the
# extraction stops repair (EST-0104), so the nets that repair makes are timed without wire until routed.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
report_worst_slack -min
report_check_types -max_slew -violators -digits 4

# Make room, and hold the placed cells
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
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
    lappend touched $net
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# Hang far clock sinks on a near leaf of the same gate
# The tree builder gave two leaves of one clock gate in u_load_dist registers from both ends of its 150 um reach:
# leaf 6 drove fifteen registers beside its buffer and five 108 um away, which put 16 clock pins at up to
# 126.8 ps at TT (run top-signoff-3 to top-signoff-5). A leaf split on the routed database added a stage in
# series and left the five registers 60 ps late (run top-signoff-4). Here a register more than
# CLOCK_SINK_REACH from its leaf buffer moves to the nearest leaf buffer of the same root that lies within
# that reach and whose arrival at SS is within CLOCK_SINK_SKEW of its own leaf's, so no cell is added and the
# register keeps a balanced arrival. Only leaves that drive registers alone, besides the tree builder's dummy
# loads, give or take sinks. The reach is the tree builder's cluster diameter.
set reach [expr {round($::env(CLOCK_SINK_REACH) * $dbu)}]
proc leaf_arrival {driver} {
  return [get_property [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"] arrival_max_rise]
}
# With CLOCK_SINK_BALANCED_LEAVES, the buffers that clock balancing gave a leaf's registers count as leaves too, and
# a leaf's root is the gate or port that its chain of buffers starts from: in run top-signoff-10 a balancing
# buffer drove BIST registers beside it and two pass-through registers 62 um away, whose clock pins read 61.0 ps at
# SS in flat timing (flat-timing-11). Release 1.0's outline keeps to the tree builder's leaves, as released.
proc clock_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "Clock sinks: no root found behind [$net getName]"
}
set leaves [dict create]
foreach net [$block getNets] {
  if {$::env(CLOCK_SINK_BALANCED_LEAVES)} {
    if {![regexp {^clknet_leaf_\d+_|(^|/)clkbalance_\d+_net} [$net getName]]} continue
    set root [clock_root $net]
  } elseif {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
    continue
  }
  set driver NULL
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![string match clkload* [[$iterm getInst] getName]] && ![[[$iterm getInst] getMaster] isSequential]} {
      set registers_only 0
    }
  }
  if {$driver ne "NULL" && $registers_only} {
    dict lappend leaves $root [list $net $driver]
  }
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set moved 0
set far 0
dict for {root group} $leaves {
  foreach leaf $group {
    lassign $leaf net driver
    set driver_centre [centre $driver]
    set registers [llength [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]] ? [continue] : 1}
    }]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]
          || [[[$iterm getInst] getMaster] isBlock]} continue
      set sink [$iterm getInst]
      set sink_centre [centre $sink]
      if {[distance $sink_centre $driver_centre] <= $reach} continue
      incr far
      # A leaf keeps its last register, so that no buffer is left without a load (run top-closure-test-1 left
      # clkbalance_53_net9277 with its buffer alone and no wire)
      if {$registers <= 1} {
        puts [format "Clock sinks: %s stays on %s, %.1f um from its buffer, as the leaf's last register" \
          [$sink getName] [$net getName] [expr {[distance $sink_centre $driver_centre] / double($dbu)}]]
        continue
      }
      set best NULL
      set best_distance $reach
      set best_skew 0
      set arrival [leaf_arrival $driver]
      foreach other $group {
        lassign $other other_net other_driver
        set d [distance $sink_centre [centre $other_driver]]
        set skew [expr {abs([leaf_arrival $other_driver] - $arrival)}]
        if {$other_net eq $net || $d > $reach || $skew > $::env(CLOCK_SINK_SKEW)} continue
        # With balanced leaves the leaf nearest in arrival is taken, else the nearest in place
        if {$::env(CLOCK_SINK_BALANCED_LEAVES)} {
          set better [expr {$best eq "NULL" || $skew < $best_skew || ($skew == $best_skew && $d < $best_distance)}]
        } else {
          set better [expr {$d <= $best_distance}]
        }
        if {$better} {
          set best $other_net
          set best_driver $other_driver
          set best_distance $d
          set best_skew $skew
        }
      }
      if {$best eq "NULL"} {
        puts [format "Clock sinks: %s stays on %s, %.1f um from its buffer, with no leaf of %s within reach" \
          [$sink getName] [$net getName] [expr {[distance $sink_centre $driver_centre] / double($dbu)}] $root]
        continue
      }
      puts [format "Clock sinks: %s from %s (%.1f um) to %s (%.1f um, %+.1f ps at SS)" [$sink getName] \
        [$net getName] [expr {[distance $sink_centre $driver_centre] / double($dbu)}] [$best getName] \
        [expr {$best_distance / double($dbu)}] [expr {[leaf_arrival $best_driver] - $arrival}]]
      $iterm disconnect
      $iterm connect $best
      incr registers -1
      touch $net
      touch $best
      incr moved
    }
  }
}
puts "Clock sinks: $moved of $far far sinks moved to a near leaf"

# Size up the drivers of nets over the slew target, then buffer what sizing leaves
# Four drivers in the spine reach pins in all four slices, and their extracted slew at SS was up to 0.3455 ns
# against 0.32 (run top-signoff-5), since global route's estimate had put them under the limit with its margin.
# At the slices' input pins such nets reached up to 0.53 ns, unseen until the top's constraints put the kit's
# limit on every pin, since the slice's timing view carries none. Each driver of a net over the target, which keeps
# SLEW_MARGIN below the limit at every pin, moves up its own family in the same threshold voltage until the net
# is under it; the net's extracted wire stands, so the new slews are exact. A driver that its largest size
# leaves over the target goes back to its own size, and buffering takes the net. Nets driven by a port are the
# pass-through legs, which have no cell of the block to size and cross a channel with no rows.
set slew_target [expr {[sta::max_slew_check_limit] * (1 - $::env(SLEW_MARGIN) / 100.0)}]
report_check_types -max_slew -violators -digits 4
proc worst_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc drive_ladder {lib_cell} {
  set name [get_name $lib_cell]
  if {![regexp {^([A-Z0-9]+?)x(\d+)(f?)_ASAP7_75t_([LRS]L?)$} $name -> family strength fast flavour]} {
    return {}
  }
  set ladder {}
  foreach candidate [get_lib_cells */${family}x*_ASAP7_75t_$flavour] {
    set candidate_name [get_name $candidate]
    if {[regexp "^${family}x(\\d+)f?_ASAP7_75t_$flavour\$" $candidate_name -> size] && $size > $strength
        && [lsearch -exact [lmap c $ladder {lindex $c 1}] $candidate_name] < 0 && ![dont_use $candidate_name]} {
      lappend ladder [list $size $candidate_name $candidate]
    }
  }
  return [lsort -integer -index 0 $ladder]
}
set violators {}
foreach net [get_nets -hierarchical *] {
  if {[string match pt_* [get_full_name $net]]} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1 && [worst_slew $net] > $slew_target} {
    lappend violators [list $net $driver]
  }
}
set resized 0
foreach violator $violators {
  lassign $violator net driver
  set cell [get_cells -of_objects $driver]
  set cell_name [get_full_name $cell]
  set master [get_lib_cells -of_objects $cell]
  set inst [sta::sta_to_db_inst $cell]
  if {[string match clk* $cell_name] || [[$inst getMaster] isBlock]} {
    continue
  }
  set start [get_name $master]
  set slew_before [worst_slew $net]
  foreach step [drive_ladder $master] {
    replace_cell $cell [lindex $step 2]
    if {[worst_slew $net] <= $slew_target} break
  }
  set slew_after [worst_slew $net]
  if {$slew_after > $slew_target} {
    replace_cell $cell $master
    puts [format "Driver sizes: %s stays %s, %.1f ps at its largest size, for buffering" $cell_name $start $slew_after]
    continue
  }
  puts [format "Driver sizes: %s %s to %s, worst pin %.1f to %.1f ps" $cell_name $start \
    [get_name [get_lib_cells -of_objects $cell]] $slew_before $slew_after]
  $inst setPlacementStatus PLACED
  incr resized
}
puts "Driver sizes: $resized drivers resized"

# Buffer the nets that are still over, leaving the clock nets and the legs alone
# The legs keep the channel stage's routing through both repairs here. A hold buffer on a leg routes it again,
# off the blocked tracks' pattern: in run top-closure-2 one on pt_in_data[57] took that leg away from
# pt_in_data[60], whose hold at SS then fell from over 5 ps to -5.4 ps with the coupling it lost. Hold on a
# leg is repaired behind its port buffer instead.
set legs [get_nets {pt_in_* pt_out_*}]
set_dont_touch $legs
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
report_check_types -max_slew -violators -digits 4

# Repair hold in both modes, with the slices' arcs derated early
# Flat timing (run flat-timing-3) read hold 11.5 ps worse than the top's own timing on paths that the slices
# launch: 6.7 ps in the arc from the slice's clock pin to its output, which the slice's fast view gives longer
# than its own layout does, and 3.8 ps in the top's clock to the slice's pin, whose load the view gives larger.
# The slices' cell delays are derated early by SLICE_EARLY_DERATE here, about 16 ps on a 235 ps arc, so the
# top's repair leaves that gap on those paths. The derate stays in this session only, as the wider uncertainty
# between clocks does at global route.
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
set_false_path -from $scan_controls
set_timing_derate -early -cell_delay $::env(SLICE_EARLY_DERATE) [get_cells {u_slice0 u_slice1 u_slice2 u_slice3}]
report_worst_slack -min

# Take out hold buffers that hold no longer needs from paths that miss setup
# Global route repairs hold between the clocks with CROSSING_HOLD_UNCERTAINTY, and the extraction then left up to
# five BUFx2 in series behind u_csr/start_pulse and u_csr/bist_start_pulse, 75 ps over the hold margin at their
# worst endpoint while the same wires took 140 ps of the path to s_tile_tready at SS, which missed setup by
# 18.8 ps (run top-rebuild-1, continued). On each path that misses setup, a hold buffer goes out while the hold
# slack at its output, at every corner and in both modes with the slices' derate, stays HOLD_BUFFER_GIVE above
# the hold margin; a BUFx2 that hold repair adds takes under 30 ps at SS and 12 ps at FF. Its loads join its
# input net, whose wires are routed again. The hold repair below puts back what any removal leaves short.
proc drop_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  foreach iterm $loads {
    $iterm connect $in_net
  }
  return $in_net
}
set hold_threshold [expr {$::env(ECO_HOLD_MARGIN) + $::env(HOLD_BUFFER_GIVE)}]
set dropped 0
while {$dropped < 200} {
  set candidate NULL
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || ![regexp {(^|/)hold\d+$} [get_full_name $inst]]} continue
      set db_inst [$block findInst [get_full_name $inst]]
      if {![string match BUF* [[$db_inst getMaster] getName]]} continue
      if {[llength [[[$db_inst findITerm Y] getNet] getBTerms]] || [llength [[[$db_inst findITerm A] getNet] getBTerms]]} continue
      if {[get_property [get_pins [get_full_name $inst]/Y] slack_min] >= $hold_threshold} {
        set candidate $db_inst
        break
      }
    }
    if {$candidate ne "NULL"} break
  }
  if {$candidate eq "NULL"} break
  puts "Hold buffers: [$candidate getName] taken out of a setup path"
  touch [drop_buffer $candidate]
  incr dropped
}
puts "Hold buffers: $dropped taken out of paths that missed setup"
report_worst_slack -max
report_worst_slack -min
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)

# Hold that repair reads as met but did not change
# When repair gives up a move on a net, it times that net on a wire load model from then on, since the session
# has no placement estimate. In run top-signoff-10 the scan path from u_accumulator/entry_data[0][8] to
# u_reduce/m_line[1][61] SI read -3.0 ps at FF on the extraction, and repair then read +13.4 ps on it, with the
# flop's output load up from 7.5 to 13.0 fF, and added no cell to it; sign-off read -2.4 ps. The extraction is read
# again here, and an endpoint still under the margin gets an ECO_HOLD_BUFFER right before its pin, up to
# HOLD_BUFFERS_PER_ENDPOINT in series, while its setup slack stays over the setup margin. The new nets are timed
# without wire, which makes hold no better than the routed result. Release 1.0's outline puts in none
# (HOLD_BUFFERS_PER_ENDPOINT 0), so that it builds as released.
if {$::env(HOLD_BUFFERS_PER_ENDPOINT) > 0} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  report_worst_slack -min
  proc hold_endpoints {} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_HOLD_MARGIN)] {
      set pin [$path_end pin]
      if {![$pin is_top_level_port]} {
        lappend pins [get_full_name $pin]
      }
    }
    return $pins
  }
  set leg_names [lmap net $legs {get_full_name $net}]
  set hold_added 0
  set legs_left {}
  for {set pass 0} {$pass < $::env(HOLD_BUFFERS_PER_ENDPOINT)} {incr pass} {
    set endpoints [hold_endpoints]
    if {![llength $endpoints]} break
    foreach pin_name $endpoints {
      set pin [get_pins $pin_name]
      set net [get_nets -of_objects $pin]
      if {[get_full_name $net] in $leg_names} {
        lappend legs_left $pin_name
        continue
      }
      if {[get_property $pin slack_max] < $::env(SETUP_MARGIN) + $::env(HOLD_BUFFER_SETUP_COST)} {
        puts "Hold buffers: $pin_name left, its setup slack [format %.1f [get_property $pin slack_max]] ps"
        continue
      }
      puts "Hold buffers: $pin_name at [format %.1f [get_property $pin slack_min]] ps gets a buffer"
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -buffer_name hold_eco
      incr hold_added
    }
  }
  puts "Hold buffers: $hold_added put in before endpoints that repair left; [llength [hold_endpoints]] endpoints under\
    the margin, [llength [lsort -unique $legs_left]] of them on legs"
  report_worst_slack -min
}
unset_dont_touch $legs
detailed_placement
check_placement -verbose

# Route the nets of new, resized and moved cells and of the changed clock leaves
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} continue
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set added [expr {[llength [$block getInsts]] - $before}]
puts "Closure: $added cells added, $resized resized, $moved clock sinks moved, [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_closure.rpt
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# A start can stop on a pin without access point (DRT-1231): that net's wires come out and the router starts again.
set attempt 1
while 1 {
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_closure_drc.rpt -droute_end_iter 20 -verbose 1} message]
  set output [utl::redirectStringEnd]
  puts $output
  if {!$failed} break
  if {$attempt >= $::env(ROUTE_REPAIR_ATTEMPTS) || ![regexp {Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name]} {
    error "Closure: routing stopped: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "Closure: no instance $inst_name"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Closure: rerouting [$net getName] for the blocked pin $inst_name/$pin_name"
  incr attempt
}
set markers [drt::detailed_route_num_drvs]
puts "Closure: $markers router markers left"
if {$markers > 0} {
  error "Closure: $markers router markers left"
}

# Every net that lost its wires has them again
set open {}
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "Closure: [llength $open] nets left without wires: [lrange $open 0 9]"
}

# Fill again
filler_placement $::env(FILL_CELLS)
global_connect
set_case_analysis 0 $scan_controls

write_db $::env(STAGE_OUTPUT)
