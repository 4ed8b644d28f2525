# Route repair and clock sink moves on the routed database

source $::env(FLOW_DIR)/scripts/open.tcl

set reports $::env(STAGE_REPORTS)

# Find a net or an instance by the name that the router prints
# The router writes bus bits with escaped brackets, as the database may or may not store them.
proc find_named {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# Take a signal net's wires out
proc unroute {net} {
  if {$net eq "NULL" || [$net isSpecial]} {
    return 0
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  return 1
}

# Move registers off clock trunk nets
# The tree builder can leave a register on a net that drives several clock buffers, where the trunk's long wire
# gives it a slow clock edge (92 ps against the 60 ps limit at TT in run slice-signoff-3). Each such register
# moves to the leaf net of the nearest buffer on its net, one buffer later. The changed nets get new guides.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set moved 0
foreach net [$block getNets] {
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend buffers $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $buffers] < 2 || [llength $registers] == 0} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach buffer $buffers {
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $buffer
        set best $distance
      }
    }
    set leaf [[$nearest findITerm Y] getNet]
    puts "Clock sink: [[$iterm getInst] getName] moved from [$net getName] to [$leaf getName]"
    $iterm disconnect
    $iterm connect $leaf
    foreach changed [list $net $leaf] {
      if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
      }
    }
    incr moved
  }
}
global_route -end_incremental
puts "Clock sinks moved off trunk nets: $moved"

# Collect the signal nets that the router's markers name
set marker_file [open $reports/route_drc.rpt]
set markers [read $marker_file]
close $marker_file
set nets {}
foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
  set net [find_named Net $name]
  if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
    lappend nets $net
  }
}
set marker_count [regexp -all {violation type} $markers]
puts "Route repair: $marker_count markers on [llength $nets] signal nets"
foreach net $nets {
  puts "Route repair: rerouting [$net getName]"
  unroute $net
}

# A routed database with no marker and no moved sink goes on unchanged
# Routing it again took 27 minutes at the top and only moved wires.
if {$moved == 0 && $marker_count == 0} {
  puts "Route repair: no marker and no moved clock sink, the routed database goes on unchanged"
  write_db $::env(STAGE_OUTPUT)
  exit 0
}

# Route again on the old guides
# On a routed block the router can stop with DRT-1231 on a pin whose net was not touched, since the wires around
# it block every access point. That net's wires come out too, and the router starts again, up to
# ROUTE_REPAIR_ATTEMPTS times: each new start has met another blocked pin.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
# The router's messages are caught to read the pin's name, and printed after each attempt.
set attempt 1
while 1 {
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 20 -verbose 1} message]
  set output [utl::redirectStringEnd]
  if {!$failed} {
    break
  }
  puts $output
  if {$attempt >= $::env(ROUTE_REPAIR_ATTEMPTS) || ![regexp {Pin (\S+)/(\S+) does not have access point} $output match inst_name pin_name]} {
    error "Route repair stopped: $message"
  }
  set inst [find_named Inst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || ![unroute [$iterm getNet]]} {
    error "Route repair: no signal net on $inst_name/$pin_name"
  }
  puts "Route repair: rerouting [[$iterm getNet] getName] for the blocked pin $inst_name/$pin_name"
  incr attempt
}
puts $output
puts "Route repair: [drt::detailed_route_num_drvs] violations left"

write_db $::env(STAGE_OUTPUT)
