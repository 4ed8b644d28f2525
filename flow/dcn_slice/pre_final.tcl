# dcn_slice: remove the margin keep-out

# The routing blockages of pre_global_route.tcl lie wholly outside the core area. They steered the router and are
# no part of the layout, so the final database, its abstract and its GDS carry none of them.
set core [$block getCoreArea]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax] || [$box xMax] <= [$core xMin]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "Margin keep-out: $removed routing blockages removed"
