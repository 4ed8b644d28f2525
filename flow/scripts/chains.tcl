# Scan chain stitching

# Return the level's own chain ports: scan_in bits that drive nothing yet, with the scan_out bits of the same index.
proc free_chain_ports {block} {
  set indices {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend indices $index
    }
  }
  return [lsort -integer $indices]
}

# Put a port buffer between a chain port and the chain, next to the pin, and return the net on the chain's side
# buffer_ports ran before the chains existed and left these ports alone.
proc port_buffer {block bterm chain_net input} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set inset [expr {2 * $dbu}]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set name [regsub -all {[\[\]]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # Name the port's net after the port, since write_verilog joins a port only to a net of its own name.
  set port_net [$block findNet [$bterm getName]]
  if {$port_net ne "NULL"} {
    $port_net rename ${name}inner
  }
  set port_net [odb::dbNet_create $block [$bterm getName]]
  $bterm connect $port_net
  if {$input} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $chain_net
  } else {
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
  }
}

# Move an output port from its constant driver to the chain's last flop, removing a tie cell left driving nothing.
proc drive_port {block bterm iterm} {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    set loads 0
    set ties {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend ties [$other getInst]
      } else {
        incr loads
      }
    }
    if {!$loads && [llength [$net getBTerms]] == 0} {
      foreach tie $ties {
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $net
    }
  }
  set chain_net [$iterm getNet]
  if {$chain_net eq "NULL"} {
    set chain_net [odb::dbNet_create $block [$bterm getName]_chain]
    $iterm connect $chain_net
  }
  port_buffer $block $bterm $chain_net 0
}

# Return the clock port that drives a register's clock pin, through clock gates and buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set next [$driver findITerm $input]
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  error "no clock port found for [[$iterm getInst] getName]"
}

# Stitch the scan flops into chains of equal length within each clock domain, in order of placement.
# Each domain gets chains in proportion to its flops; the flops are cut into vertical strips, one a chain, and each
# strip is walked from south to north.
proc stitch_chains {block} {
  set indices [free_chain_ports $block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
  if {[llength $indices] < [dict size $domains]} {
    error "[dict size $domains] clock domains but only [llength $indices] free chain ports"
  }
  set total 0
  dict for {domain flops} $domains {
    incr total [llength $flops]
  }

  # Share the chains among the domains
  set shares [dict create]
  set left [llength $indices]
  set remaining $total
  foreach domain [lsort [dict keys $domains]] {
    set count [llength [dict get $domains $domain]]
    set share [expr {max(1, min($left - ([dict size $domains] - [dict size $shares] - 1), round(double($left) * $count / $remaining)))}]
    dict set shares $domain $share
    incr left -$share
    incr remaining -$count
  }

  # Build each chain
  set next 0
  foreach domain [lsort [dict keys $domains]] {
    set flops [lsort -integer -index 1 [lmap inst [dict get $domains $domain] {list $inst [lindex [$inst getLocation] 0]}]]
    set chains [dict get $shares $domain]
    set base [expr {[llength $flops] / $chains}]
    set longer [expr {[llength $flops] % $chains}]
    set first 0
    for {set chain 0} {$chain < $chains} {incr chain} {
      set length [expr {$base + ($chain < $longer)}]
      set members [lrange $flops $first [expr {$first + $length - 1}]]
      incr first $length
      set members [lsort -integer -index 1 [lmap item $members {list [lindex $item 0] [lindex [[lindex $item 0] getLocation] 1]}]]
      set index [lindex $indices $next]
      incr next
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set in_net [$scan_in getNet]
      if {$in_net ne "NULL"} {
        $scan_in disconnect
        odb::dbNet_destroy $in_net
      }
      set previous [odb::dbNet_create $block "scan_in_${index}_chain"]
      port_buffer $block $scan_in $previous 1
      foreach item $members {
        set flop [lindex $item 0]
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$flop getName]_scan]
          [$flop findITerm QN] connect $previous
        }
      }
      drive_port $block [$block findBTerm "scan_out\[$index\]"] [[lindex $members end 0] findITerm QN]
      puts "Scan chain $index: [llength $members] flops of $domain"
    }
  }
}

# Return the scan flop whose SI pin a chain net reaches, through buffers, or "" at the chain's end.
proc next_in_chain {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Rank a register's clock leaf by where its driver stands, so that the chain steps between neighbouring leaves.
proc leaf_rank {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      return [expr {($x / 20000) * 1000 + ($x / 20000 % 2 ? 999 - $y / 1000 : $y / 1000)}]
    }
  }
  return 0
}

# Return the clock net that a register's clock pin hangs on.
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

# Return the input of the buffer that drives scan_out, once the walk back through buffers reaches the last flop's net
# Only that buffer is moved to the new tail. A buffer further back can also drive mission logic, and moving its
# input would change the function.
proc chain_output_input {block index tail_net} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set port_input ""
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set input [$driver findITerm A]
    if {$port_input eq ""} {
      set port_input $input
    }
    if {[$input getNet] eq $tail_net} {
      return $port_input
    }
    set net [$input getNet]
  }
  return ""
}

# Reorder each chain so that flops on one clock leaf follow each other, keeping its flops and its length.
# Once the tree is built, a link between two leaves shares only the upper tree, and the derates on the rest cost it
# hold buffers; within a leaf the clock path is common to both ends.
proc reorder_chains_by_clock {block} {
  set links 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set head [[$bterm getNet] getITerms]
    set start ""
    foreach iterm $head {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set start [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$start eq ""} continue

    # Walk the chain
    set flops {}
    set net $start
    while {[set flop [next_in_chain $net]] ne ""} {
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {[llength $flops] < 2} continue
    set tail_net $net
    set before [llength [lsort -unique [lmap flop $flops {clock_leaf $flop}]]]

    # Sort by clock leaf, then by location within it
    set order [lsort -index 0 [lmap flop $flops {
      lassign [$flop getLocation] x y
      list [format "%09d %s %09d %09d" [leaf_rank $flop] [clock_leaf $flop] $y $x] $flop
    }]]

    # Restitch from the chain's head to its scan_out buffer
    set out_input [chain_output_input $block $index $tail_net]
    if {$out_input eq ""} {
      puts "Scan chain $index: scan_out\[$index\] not reached from its last flop, left as stitched"
      continue
    }
    set previous $start
    foreach item $order {
      set flop [lindex $item 1]
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $out_input disconnect
    $out_input connect $previous
    incr links [expr {[llength $flops] - 1}]
    puts "Scan chain $index: [llength $flops] flops on $before clock leaves, reordered by leaf"
  }

  # Remove buffers that drove only an SI pin of the old order
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "Scan chains: $links links restitched, $removed buffers left without a load removed"
}
