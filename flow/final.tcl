# Final database, netlist and DEF of the routed chip

source [file dirname [info script]]/setup.tcl
# The routed database, or the last ECO round's when FLOW_FINAL_FROM names it
set from 5_2_route
if {[info exists ::env(FLOW_FINAL_FROM)] && $::env(FLOW_FINAL_FROM) ne ""} {
  set from $::env(FLOW_FINAL_FROM)
}
load_stage $from

# Routing blockages of the pad ring go
# The global route stage closed the pad fillers, the corners and the band
# outside the pads to signals. They are not drawn shapes, and the fill step
# reads every obstruction outside the keep-out as a place where nothing may
# be drawn, which the seal ring and the pads are.
set block [ord::get_db_block]
set core [$block getCoreArea]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] ||
      [$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "pad ring routing blockages removed: $removed"

global_connect
check_placement -verbose
save_stage 6_final
write_def $results/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $results/6_final.v
