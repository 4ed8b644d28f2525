# Check the clock tree paths of a timing view
# Each clock pin's min_clock_tree_path must not exceed its max_clock_tree_path, rise and fall. views.tcl sources
# this after it writes a view; 'tclsh flow/scripts/clock_tree_paths.tcl VIEW.lib' checks a view alone.

proc clock_tree_paths {lib_path} {
  set lib_file [open $lib_path]
  set lines [split [read $lib_file] "\n"]
  close $lib_file
  set found {}
  set pin ""
  set side ""
  set edge ""
  foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
      set side ""
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> side]} {
    } elseif {[regexp {timing_type : } $line]} {
      set side ""
    } elseif {[regexp {cell_(rise|fall)\(scalar\)} $line -> edge]} {
    } elseif {$side ne "" && [regexp {^\s*values\("([^"]*)"\);$} $line -> value]} {
      dict set found $pin $edge $side $value
    }
  }
  if {![dict size $found]} { error "$lib_path has no clock tree path" }
  dict for {pin edges} $found {
    foreach edge {rise fall} {
      if {![dict exists $edges $edge min] || ![dict exists $edges $edge max]} {
        error "$lib_path: $pin lacks a min or max clock tree path, $edge"
      }
      set min [dict get $edges $edge min]
      set max [dict get $edges $edge max]
      if {$min > $max} {
        error "$lib_path: $pin min_clock_tree_path $edge $min exceeds max_clock_tree_path $max"
      }
      puts "Clock tree path $pin $edge: $min to $max"
    }
  }
}

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
  foreach lib_path $argv {
    if {[catch {clock_tree_paths $lib_path} message]} {
      puts "CLOCK TREE PATHS FAIL: $message"
      exit 1
    }
  }
  puts "CLOCK TREE PATHS PASS"
}
