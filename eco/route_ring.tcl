# Pad ring and outer band closed to signals on Metal2 to Metal5, for the
# routes of eco/route.tcl (sourced there, with $block and $tech set)

# Pad ring closed to signals
# The pads' own obstructions cover them, but the I/O fillers and corners
# between them carry only the ring buses as pins, so the router took the
# gaps for a road around the core and shorted signals to IOVSS there. Each
# filler and corner is closed on the signal layers.

set closed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_Filler* [[$inst getMaster] getName]] &&
      ![string match sg13g2_Corner* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  incr closed
}
puts "pad ring cells closed to signals: $closed"

# Seal-ring and bond-pad band closed too
# With the core crowded, the global router ran about 60 core nets out across
# the pad rows (tiles of zero capacity) and round the die in the free band
# outside them. The band between the die edge and the pads' outer edge is
# closed on the signal layers.
set die [$block getDieArea]
set ring_x0 [$die xMax]
set ring_y0 [$die yMax]
set ring_x1 [$die xMin]
set ring_y1 [$die yMin]
foreach inst [$block getInsts] {
  if {[string match sg13g2_Corner* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set ring_x0 [expr {min($ring_x0, [$box xMin])}]
    set ring_y0 [expr {min($ring_y0, [$box yMin])}]
    set ring_x1 [expr {max($ring_x1, [$box xMax])}]
    set ring_y1 [expr {max($ring_y1, [$box yMax])}]
  }
}
set bands [list \
  [list [$die xMin] [$die yMin] [$die xMax] $ring_y0] \
  [list [$die xMin] $ring_y1 [$die xMax] [$die yMax]] \
  [list [$die xMin] $ring_y0 $ring_x0 $ring_y1] \
  [list $ring_x1 $ring_y0 [$die xMax] $ring_y1]]
foreach band $bands {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$band
  }
}
puts "outer band closed inside [expr {$ring_x0 / 1000.0}] to [expr {$ring_x1 / 1000.0}] um"
