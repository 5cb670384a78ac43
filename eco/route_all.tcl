# Route of the ECO: every wire of the patched database routed again, with
# the route stage's pad ring closure, layers and antenna rounds
# (flow/global_route.tcl, flow/detail_route.tcl)

source flow/setup.tcl
read_db $::env(ECO_START)
constrain
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Pad ring closed to signals
# The pads' own obstructions cover them, but the I/O fillers and corners
# between them carry only the ring buses as pins, so the router took the
# gaps for a road around the core and shorted signals to IOVSS there. Each
# filler and corner is closed on the signal layers.
set tech [ord::get_db_tech]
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

set destroyed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "wires removed: $destroyed"

# A new global route of the whole chip
# On the release's guides, with the touched nets' from the incremental
# route of eco/eco1.tcl, a tapped net was guided across an SRAM, and the
# detailed router left 20 shorts to the macro grid's Metal5 straps there
# after 64 passes (runs/eco1.rst).
set_routing_resources
global_route -congestion_iterations 20 -verbose
set route_args [list -output_drc $reports/6_2_all_drc.rpt -verbose 1]
detailed_route {*}$route_args

for {set round 0} {$round < 6 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/6_final_antennas.rpt

# Pad ring blockages go, as in flow/final.tcl
set core [$block getCoreArea]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] ||
      [$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} {
    odb::dbObstruction_destroy $obstruction
  }
}
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "eco route: unrouted nets remain"
}
save_stage 6_final
write_def $results/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/6_final.v
