# dcn_slice routing keep-out in the die margins

# Keep signal wires out of the margins below the first row, above the last and west of the rows
# The abstract obstructs each routing layer up to the outermost shape of the slice. In run slice-final-5 the router
# put an M2 wire of net22399 0.54 um above the slice's south edge, below the first row's rail, and the obstructions
# of the abstract grew by 0.5 um on that side. The top's channels lie along the slices' north and south edges, so
# their global-route capacity fell, and 99 pass-through legs detoured (setup -481 ps at the top's global route,
# run top-final-9). A routing blockage in each margin holds every wire inside the rails, so the abstract's edges
# are fixed by the floorplan. The east margin holds the pins and stays open. final.tcl removes the blockages
# again, since they only steer the router.
set margin_keep [expr {round(($::env(CORE_MARGIN) - $::env(MARGIN_KEEPOUT_GAP)) * $dbu)}]
set die [$block getDieArea]
set margin_bands [list \
  [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $margin_keep}]] \
  [list [$die xMin] [expr {[$die yMax] - $margin_keep}] [$die xMax] [$die yMax]] \
  [list [$die xMin] [$die yMin] [expr {[$die xMin] + $margin_keep}] [$die yMax]]]
set routing_layers {}
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} { set inside 1 }
  if {$inside && [$layer getType] eq "ROUTING"} { lappend routing_layers $layer }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} { set inside 0 }
}
foreach layer $routing_layers {
  foreach band $margin_bands {
    odb::dbObstruction_create $block $layer {*}$band
  }
}
puts "Margin keep-out: [expr {[llength $routing_layers] * [llength $margin_bands]}] routing blockages\
  [expr {double($margin_keep) / $dbu}] um deep on [lmap layer $routing_layers {$layer getName}]"
