# dcn_top channel tracks: every third M4 and M6 track along the channels is blocked for the pass-through legs
# Sourced by the channel stage (eco_channels.tcl) and by the legs' judgement (legs.tcl), on a database whose slices
# are placed.

# Find the channels from the slices
# The boxes reach one slice core margin into each slice, where the slice's abstract leaves its edge strip free.
set slice_nw [[$block findInst u_slice0] getBBox]
set slice_ne [[$block findInst u_slice1] getBBox]
set slice_sw [[$block findInst u_slice2] getBBox]
set margin [expr {round($::env(SLICE_CORE_MARGIN) * $dbu)}]
set channel_y0 [$slice_sw yMax]
set channel_y1 [$slice_nw yMin]
set die [$block getDieArea]
# They end 2 um short of the spine, clear of the slices' pins on their spine side.
set short [expr {2 * $dbu}]
set channels [list \
  [list [$die xMin] [expr {[$slice_nw xMax] - $short}]] \
  [list [expr {[$slice_ne xMin] + $short}] [$die xMax]]]

# Block every third M4 and M6 track along the channels
# The router packed the legs onto neighbouring tracks within each global-route cell, whatever the pins' spacing,
# so in run top-signoff-3 69 input legs still had 42 fF and up to 0.434 ns at SS. A blocked track after every
# two leaves each leg at most one neighbour at minimum pitch. The phase follows the pins' own, so that no pin
# lies under a blocked track.
set blocked 0
foreach layer_name {M4 M6} {
  set layer [$tech findLayer $layer_name]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] start count pitch
  set first [expr {$start + (($channel_y0 + $pitch - $start + $pitch - 1) / $pitch) * $pitch}]
  set half_width [expr {[$layer getWidth] / 2}]
  for {set y [expr {$first + 2 * $pitch}]} {$y < $channel_y1 + $margin} {incr y [expr {3 * $pitch}]} {
    foreach channel $channels {
      lassign $channel x0 x1
      odb::dbObstruction_create $block $layer $x0 [expr {$y - $half_width}] $x1 [expr {$y + $half_width}]
      incr blocked
    }
  }
  for {set y [expr {$first - $pitch}]} {$y > $channel_y0 - $margin} {incr y [expr {-3 * $pitch}]} {
    foreach channel $channels {
      lassign $channel x0 x1
      odb::dbObstruction_create $block $layer $x0 [expr {$y - $half_width}] $x1 [expr {$y + $half_width}]
      incr blocked
    }
  }
}
puts "Channel legs: $blocked track obstructions"

# Check that no pass-through pin lies under a blocked track
foreach port [$block getBTerms] {
  if {![string match pt_* [$port getName]]} continue
  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq [$pin_box getTechLayer] && [$box yMin] < [$pin_box yMax] && [$box yMax] > [$pin_box yMin]
        && [$box xMin] < [$pin_box xMax] && [$box xMax] > [$pin_box xMin]} {
      error "pin [$port getName] lies under a blocked track"
    }
  }
}

