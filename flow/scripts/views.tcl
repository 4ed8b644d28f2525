# Abstract and timing view of one corner

# Read the constraints without port drivers
# write_timing_model folds a driving cell's delay into every arc and the clock latency (on the slice, 38 ps at the
# slow corner and 15 at the fast), and the next level drives the pins from its own tree. The level's SDC leaves its
# drivers out under TIMING_VIEW.
set ::env(TIMING_VIEW) 1
source $::env(FLOW_DIR)/scripts/open.tcl

set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# Stop on any driver or input slew still set on a port
# OpenSTA has no command that removes a driving cell, so a constraint that slips past TIMING_VIEW stops the view.
set sdc_check [file join $views $::env(DESIGN_NAME)_$corner.check.sdc]
write_sdc -no_timestamp $sdc_check
set sdc_file [open $sdc_check]
set port_drives [regexp -all -line -inline {^(set_driving_cell|set_drive|set_input_transition)\M.*$} [read $sdc_file]]
close $sdc_file
file delete $sdc_check
if {[llength $port_drives]} {
  error "the timing view would carry port drivers: [lindex $port_drives 0]"
}

# Read the routed level's parasitics, or estimate them before routing
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Write the timing model
write_timing_model -scene $corner -library_name ${::env(DESIGN_NAME)}_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib

# Report the clock latency and a register output
puts "Clock latency and clock-to-output at $corner"
report_checks -path_delay max -to [all_outputs] -format full_clock_expanded -digits 1 -group_path_count 1

# Write the abstract once
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

# Correct the clock tree paths of a level that holds hardened blocks
# write_timing_model picks each clock's earliest and latest sink by its latency, a block's own insertion from its
# Liberty included, but writes the pin's arrival without that insertion: on the top's slow view of top-final-10,
# core_clk's max_clock_tree_path (rise) read 264.0 ps, the arrival at a slice's clock pin, against a min of
# 480.2. The values are rewritten from report_clock_latency -include_internal_latency in this session, without
# the derates, which the writer also sets aside, and a view whose minimum exceeds its maximum stops the stage.
source $::env(FLOW_DIR)/scripts/clock_tree_paths.tcl
unset_timing_derate
set lib_path $views/$::env(DESIGN_NAME)_$corner.lib
set lib_file [open $lib_path]
set lib_text [read $lib_file]
close $lib_file
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ports [get_ports -quiet [lmap source [get_property $clock sources] { get_full_name $source }]]
  if {[llength $ports] != 1} continue
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock $clock -digits 6
  set report [sta::redirect_string_end]
  puts $report
  set latency {}
  foreach edge {rise fall} {
    set block [lindex [regexp -inline "$edge -> $edge\n\[^\n\]*\n(\[^\n\]+\n)+" $report] 0]
    if {![regexp -line {^\s*(\S+)\s+(\S+) latency$} $block -> early late]} {
      error "no $edge latency of $name in report_clock_latency"
    }
    dict set latency min $edge $early
    dict set latency max $edge $late
  }
  set pin_start [string first "pin(\"[get_name $ports]\") \{" $lib_text]
  if {$pin_start < 0} { error "$lib_path has no pin [get_name $ports]" }
  set pin_end [string first "\n    \}\n" $lib_text $pin_start]
  set side ""
  set edge ""
  set replaced 0
  set lines {}
  foreach line [split [string range $lib_text $pin_start $pin_end] "\n"] {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> side]} {
    } elseif {[regexp {timing_type : } $line]} {
      set side ""
    } elseif {[regexp {cell_(rise|fall)\(scalar\)} $line -> edge]} {
    } elseif {$side ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head old tail]} {
      set new [format %.5f [dict get $latency $side $edge]]
      set line $head$new$tail
      incr replaced
      puts "Clock tree path $name $side $edge: $new ps, written as $old"
    }
    lappend lines $line
  }
  if {$replaced != 4} { error "$lib_path: $replaced clock tree path values of $name found, not 4" }
  set lib_text [string replace $lib_text $pin_start $pin_end [join $lines "\n"]]
}
set lib_file [open $lib_path w]
puts -nonewline $lib_file $lib_text
close $lib_file
clock_tree_paths $lib_path
