# Clock tree and post-tree timing repair

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl
source $::env(FLOW_DIR)/scripts/clock.tcl
source $::env(FLOW_DIR)/scripts/chains.tcl

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Take the memories off the clock net
set detached [detach_memories $block]

# Build the tree from buffers
# Without macro latencies to balance, the builder is kept to one tree: otherwise it hangs the clock gates on a tree
# of their own, split from the registers' at the root, and no clock path is shared between the two.
set latency_args [expr {$::env(CTS_MACRO_LATENCY) ? {} : {-no_insertion_delay}}]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets {*}$latency_args

# Put the memories back on the register tree, beside the nearest leaf buffer
attach_memories $block $detached

# Bring every branch to the latest register branch's arrival, the memories' to a little ahead of it
set_propagated_clock [all_clocks]
balance_branches $block [lmap clock [all_clocks] {get_name $clock}] $::env(CTS_DELAY_BUFFER) [lindex $::env(CTS_BUFFERS) 0]

# Drive the macros' clock pins from a stronger buffer than the delay chain's
# A balancing chain ends on its delay buffer, and a BUFx2 left the slices' clock pins (11.5 fF) at 76 to 92 ps of
# slew at SS in the compact outline's judgement (run outline-54).
if {[info exists ::env(CTS_MACRO_PIN_BUFFER)]} {
  set pin_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_PIN_BUFFER)]
  set resized 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net isSpecial]} continue
      foreach driver [$net getITerms] {
        set driver_inst [$driver getInst]
        if {[$driver isOutputSignal] && [string match clkbalance_* [file tail [$driver_inst getName]]]
            && [[$driver_inst getMaster] getName] eq $::env(CTS_DELAY_BUFFER)} {
          $driver_inst swapMaster $pin_buffer
          incr resized
        }
      }
    }
  }
  puts "Clock branches: $resized macro clock pins driven by $::env(CTS_MACRO_PIN_BUFFER)"
}

# Order each scan chain by clock leaf
reorder_chains_by_clock $block
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew

# Read the constraints again against the built tree
# Port budgets count from the mean clock arrival at the registers, which at_mean_arrival finds only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
global_connect
detailed_placement
estimate_parasitics -placement

# Repair hold at both corners, shift paths included
# The scan controls are freed and cut, so that the chains' SI paths are timed as in shift mode while scan_en itself,
# which is constant in both modes, takes no hold buffers.
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
set_false_path -from $scan_controls
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(STAGE_REPORTS)/cts_hold_before_repair.txt
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
global_connect
detailed_placement
check_placement -verbose
check_supplies $block {VDD VSS}
estimate_parasitics -placement

# Report
set reports $::env(STAGE_REPORTS)
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
set_case_analysis 0 $scan_controls
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/cts_hold_paths.txt
report_design_area

write_db $::env(STAGE_OUTPUT)
