# Flat timing across the hierarchy

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set script [file normalize [info script]]
set source [setting FLAT_SOURCE final]
set out [setting FLAT_OUT build/own_checks/flat/$source]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set corners {SS FF}
set modes {func shift}
if {$source ni {final placed}} { fail "FLAT_SOURCE is final or placed, not $source" }

# Netlists and parasitics of each level
# A final run takes signoff's own netlist and extraction. A placed run writes the netlist and placement estimates
# of the flow's placed databases first, and its slack is only an estimate.
set slice_run [setting SLICE_RUN build/signoff/dcn_slice]
set top_run [setting TOP_RUN build/signoff/dcn_top]
foreach level {dcn_slice dcn_top} run [list $slice_run $top_run] {
  foreach corner $corners {
    if {$source eq "final"} {
      dict set netlists $level $run/layout/final.v
      dict set parasitics $level $corner $run/parasitics/$corner.spef
    } else {
      dict set netlists $level $out/$level.v
      dict set parasitics $level $corner $out/$level.spef
    }
  }
}

# Write a placed level's netlist and estimated parasitics
if {[info exists ::env(FLAT_PREPARE)]} {
  set level $::env(FLAT_PREPARE)
  source build/flow/$level/orfs/objects/asap7/$level/base/vars.tcl
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(FLAT_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file [dict get $parasitics $level SS]
  set physical [lmap master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    if {[[[ord::get_db] findMaster $master] getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} continue
    set master
  }]
  write_verilog -remove_cells $physical [dict get $netlists $level]
  puts "Wrote [dict get $netlists $level] and [dict get $parasitics $level SS]"
  exit 0
}

# The port budgets' reference among the top's own registers
# The specification and the top's sign-off count every port budget from the mean clock arrival at the top's
# registers, with the slices as hardened blocks. The flat netlist holds the slices' registers too, and over all
# of them the mean moved 29 ps early at FF in run flat-timing-6. This applies the rule of sign-off's
# at_mean_arrival (the register whose rising arrival lies nearest the mean) to the registers outside the slices,
# with the SRAMs left out as sign-off leaves macros out. FLAT_REFERENCE=all keeps that helper over every
# register, for comparison.
set reference [setting FLAT_REFERENCE top]
if {$reference ni {top all}} { fail "FLAT_REFERENCE is top or all, not $reference" }
proc top_reference {clock} {
  set latencies [::clock_arrival::latencies {fakeram7_256x32 fakeregfile_128x64}]
  if {![dict exists $latencies $clock]} { fail "$clock reaches no register" }
  set pins {}
  set times {}
  set all_times {}
  dict for {pin corners} [dict get $latencies $clock] {
    dict for {corner time} $corners { dict lappend all_times $corner $time }
    if {[string match {u_slice[0-3]/*} [sta::get_full_name $pin]]} continue
    dict set pins $pin $corners
    dict for {corner time} $corners { dict lappend times $corner $time }
  }
  if {![dict size $pins]} { fail "$clock reaches no register outside the slices" }
  set means [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} continue
    set off 0
    dict for {corner time} [dict get $rising $clock] { set off [expr {max($off, abs($time - [dict get $means $corner]))}] }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} { fail "$clock reaches every register outside the slices inverted" }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  dict for {corner values} $all_times {
    puts [format "FLAT REFERENCE %s %s: mean %.1f ps over %d registers outside the slices, %.1f ps over all %d;      reference %s, %.1f ps off" $clock $corner [sta::time_sta_ui [dict get $means $corner]] \
      [llength [dict get $times $corner]] [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
      [llength $values] $label [sta::time_sta_ui $off]]
  }
  return [list -clock $clock -reference_pin $pin]
}

# Time one mode at one corner
if {[info exists ::env(FLAT_MODE)]} {
  source /opt/signoff/sdc.tcl
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set libs {}
  foreach level {dcn_slice dcn_top} {
    source build/flow/$level/orfs/objects/asap7/$level/base/vars.tcl
    set kit_libs [expr {$corner eq "SS" ? $::env(WC_NLDM_LIB_FILES) : $::env(BC_NLDM_LIB_FILES)}]
    lappend libs {*}$kit_libs {*}[lsearch -all -inline -not $::env(ADDITIONAL_LIBS) */dcn_slice*]
  }
  foreach lib [lsort -unique $libs] {
    read_liberty $lib
  }
  foreach level {dcn_slice dcn_top} {
    read_verilog [dict get $netlists $level]
  }
  link_design -no_black_boxes dcn_top
  read_spef [dict get $parasitics dcn_top $corner]
  foreach slice $slices {
    read_spef -path $slice [dict get $parasitics dcn_slice $corner]
  }
  if {$source eq "final"} {
    set ::clock_tree_built 1
  }
  # The ports' constraints call flat_port_reference once their drivers and derates are set, as sign-off's
  # at_mean_arrival is called there.
  if {$source eq "final" && $reference eq "top"} {
    proc ::flat_port_reference {clock} {
      set_propagated_clock [all_clocks]
      top_reference $clock
    }
  }
  foreach sdc [list flow/constraints/dcn_top.$mode.sdc flow/constraints/dcn_top.ports.sdc] {
    read_sdc $sdc
  }
  if {$source eq "final"} {
    set_propagated_clock [all_clocks]
  }

  # Count loaded nets without parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts $annotation
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set net [expr {[llength [get_ports -quiet $name]] ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins -quiet $name]]}]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { lappend unannotated $name }
  }
  puts "FLAT UNANNOTATED [llength $unannotated] [lrange $unannotated 0 4]"

  # Report the worst paths and the totals
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1
  set figures {}
  foreach side {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  }
  puts "FLAT RESULT $mode $corner [join [lmap value $figures { format %.1f $value }]]"

  # Report the worst slack of the paths between the two clocks
  # The chip must drive both clock pins with aligned edges, and these slacks bound the skew between the pins.
  set crossing {}
  foreach {from to} {axil_clk core_clk core_clk axil_clk} {
    foreach side {max min} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        lappend crossing none
        continue
      }
      set path [lindex $paths 0]
      lappend crossing [format %.1f [get_property $path slack]]
      puts "Worst $side path from $from to $to:"
      report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -format full_clock_expanded -digits 1
    }
  }
  puts "FLAT CROSSING $mode $corner [join $crossing]"

  # Count the pins over their transition limit
  # The slices' timing views carry no transition limit, so only the flat design shows a slice's input buffers
  # behind a slow net from the top.
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set slew_report [sta::redirect_string_end]
  puts $slew_report
  set slew_pins [regexp -all -line -inline {^\S+\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $slew_report]
  puts "FLAT SLEW $mode $corner [llength $slew_pins] [lindex [lindex $slew_pins 0] 0]"

  # Report the worst slew at a register's clock pin, top and slices, and at a memory's
  # Sign-off judges clock slew at TT; these give the slow and fast corners, and are not judged.
  set clock_worst [dict create register 0.0 memory 0.0]
  set clock_pin [dict create register - memory -]
  foreach pin [all_registers -clock_pins] {
    set kind [expr {[string match fake* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]] ? "memory" : "register"}]
    set slew [get_property $pin slew_max]
    if {$slew > [dict get $clock_worst $kind]} {
      dict set clock_worst $kind $slew
      dict set clock_pin $kind [get_full_name $pin]
    }
  }
  puts [format "FLAT CLOCK SLEW %s %s %.1f %s %.1f %s" $mode $corner [dict get $clock_worst register] \
    [dict get $clock_pin register] [dict get $clock_worst memory] [dict get $clock_pin memory]]
  exit 0
}

# Prepare the placed levels
file mkdir $out
if {$source eq "placed"} {
  set databases [dict create dcn_slice [setting SLICE_DB build/flow/dcn_slice/5_place.odb] \
    dcn_top [setting TOP_DB build/flow/dcn_top/5_place.odb]]
  foreach level {dcn_slice dcn_top} {
    set ::env(FLAT_DB) [dict get $databases $level]
    if {![file exists $::env(FLAT_DB)]} { fail "$::env(FLAT_DB) does not exist" }
    puts "Writing the netlist and placement parasitics of $level from $::env(FLAT_DB)"
    set ::env(FLAT_PREPARE) $level
    if {[catch {exec openroad -threads 4 -no_init -exit $script >& $out/$level.prepare.log} message]} {
      fail "$level could not be prepared, see $out/$level.prepare.log"
    }
    unset ::env(FLAT_PREPARE)
  }
}
foreach level {dcn_slice dcn_top} {
  set files [list [dict get $netlists $level] {*}[dict values [dict get $parasitics $level]]]
  foreach path $files {
    if {![file exists $path]} { fail "$path does not exist" }
  }
}

# Start one session for each mode and corner
set sessions {}
foreach mode $modes {
  foreach corner $corners {
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    set log $out/$mode.$corner.log
    puts "Timing $mode at $corner, log $log"
    lappend sessions [list $mode $corner $log [open |[list sta -no_init -exit $script >& $log] w]]
  }
}

# Collect the results
set failures {}
set rows {}
foreach session $sessions {
  lassign $session mode corner log channel
  if {[catch {close $channel}]} {
    lappend failures "$mode $corner did not finish, see $log"
    continue
  }
  set text [read [set file [open $log]]]
  close $file
  if {![regexp -line "^FLAT RESULT $mode $corner (\\S+) (\\S+) (\\S+) (\\S+)$" $text -> setup_wns setup_tns hold_wns hold_tns]} {
    lappend failures "$mode $corner gave no result"
    continue
  }
  if {[regexp -line {^(Error|\[ERROR).*$} $text error_line]} {
    lappend failures "$mode $corner: $error_line"
  }
  # Nets that placement estimates leave out are only noted, since sign-off's extraction covers every net.
  if {![regexp -line {^FLAT UNANNOTATED (\d+)(.*)$} $text -> unannotated names]} {
    lappend failures "$mode $corner reports no parasitic annotation"
  } elseif {$unannotated && $source eq "final"} {
    lappend failures "$mode $corner has $unannotated loaded nets without parasitics:$names"
  } elseif {$unannotated} {
    puts "Note: $mode $corner has $unannotated loaded nets without estimated parasitics:$names"
  }
  if {![regexp -line "^FLAT SLEW $mode $corner (\\d+) ?(\\S*)$" $text -> slew_count slew_worst]} {
    lappend failures "$mode $corner gave no slew count"
    continue
  }
  if {![regexp -line "^FLAT CLOCK SLEW $mode $corner (\\S+) (\\S+) (\\S+) (\\S+)$" $text -> clock_slew clock_pin \
      memory_slew memory_pin]} {
    lappend failures "$mode $corner gave no clock slew"
    continue
  }
  if {![regexp -line "^FLAT CROSSING $mode $corner (\\S+) (\\S+) (\\S+) (\\S+)$" $text -> axil_core_setup \
      axil_core_hold core_axil_setup core_axil_hold] || "none" in [list $axil_core_setup $axil_core_hold \
      $core_axil_setup $core_axil_hold]} {
    lappend failures "$mode $corner gave no slack between the two clocks"
    continue
  }
  set passed [expr {$setup_wns >= 0 && $hold_wns >= 0}]
  if {!$passed} { lappend failures "$mode $corner slack" }
  # Slews on placement estimates are only noted, as the unannotated nets are.
  if {$slew_count && $source eq "final"} {
    set passed 0
    lappend failures "$mode $corner has $slew_count pins over their transition limit, first $slew_worst"
  } elseif {$slew_count} {
    puts "Note: $mode $corner has $slew_count pins over their transition limit on the estimate, first $slew_worst"
  }
  lappend rows [format "%s %-6s %-3s  setup WNS %8.1f ps TNS %10.1f ps   hold WNS %8.1f ps TNS %10.1f ps   slew %d pins over" \
    [expr {$passed ? "PASS" : "FAIL"}] $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $slew_count]
  lappend rows [format "     %-6s %-3s  clock slew %.1f ps at %s, at memories %.1f ps at %s (not judged)" $mode $corner \
    $clock_slew $clock_pin $memory_slew $memory_pin]

  # Derive the skew allowed between the clock pins
  # A later axil_clk takes setup from the paths into core_clk and hold from the paths into axil_clk, and an
  # earlier one the reverse.
  set late [expr {min($axil_core_setup, $core_axil_hold)}]
  set early [expr {min($axil_core_hold, $core_axil_setup)}]
  lappend rows [format "     %-6s %-3s  axil_clk to core_clk setup %.1f hold %.1f ps, core_clk to axil_clk setup %.1f hold %.1f ps" \
    $mode $corner $axil_core_setup $axil_core_hold $core_axil_setup $core_axil_hold]
  lappend rows [format "     %-6s %-3s  skew allowed at the pins: axil_clk up to %.1f ps after core_clk, up to %.1f ps before (not judged)" \
    $mode $corner $late $early]
}
if {$source eq "placed"} {
  puts "Placed databases with parasitics estimated from placement and ideal clocks: these figures are estimates"
}
foreach row $rows {
  puts $row
}
if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "FLAT TIMING PASS"
