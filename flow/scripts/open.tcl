# Stage session setup

source $::env(VARS_TCL)

# Read the level's layout settings, then those of the outline, which may add to them but change none
set settings_keys {}
foreach settings_path $::env(LAYOUT_SETTINGS) {
  set settings_file [open $settings_path]
  foreach line [split [read $settings_file] "\n"] {
    if {[regexp {^(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
      if {[dict exists $settings_keys $key]} {
        error "$settings_path sets $key again, which [dict get $settings_keys $key] sets"
      }
      dict set settings_keys $key $settings_path
      set ::env($key) $value
    }
  }
  close $settings_file
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Read Liberty by corner, or of the one corner that a view is written for
set corners [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : $::env(CORNERS)}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# Read the stage before
read_db $::env(STAGE_INPUT)

# Read the constraints, and stop on any name that matches nothing
proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    utl::teeStringBegin
    read_sdc $sdc
    set sdc_log [utl::teeStringEnd]
    set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\] .*(not found|no valid objects).*$} $sdc_log]
    if {[llength $unmatched]} {
      error "[file tail $sdc] names objects that do not exist"
    }
  }
}

# Count port budgets from the built tree in the stages after it
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# The synthesis list bars scan flops, which the flow puts in itself and may resize.
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the clock nets' spacing rule off before an ECO route, where the level's settings ask for it
# In an ECO session the router checks the vias that the route stage put on these nets' pins against the double
# spacing, flags those next to a rail and cannot move them (176 markers on the top's unchanged route database of
# run top-final-15, none in the route stage itself, none once the rule is off). The nets keep their wires; only
# the check and any wire routed again take the default rule.
proc clear_clock_rules {block} {
  if {![info exists ::env(ECO_CLEAR_CLOCK_RULES)] || !$::env(ECO_CLEAR_CLOCK_RULES)} {
    return
  }
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "Clock rules: default spacing on $cleared nets"
}
