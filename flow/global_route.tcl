# Global routing and repair on its parasitics

source [file dirname [info script]]/setup.tcl
load_stage 4_3_hold
set_propagated_clock [all_clocks]

# Pad ring closed to signals
# The pads' own obstructions cover them, but the I/O fillers and corners
# between them carry only the ring buses as pins, so the router took the
# gaps for a road around the core and shorted signals to IOVSS there. Each
# filler and corner is closed on the signal layers.
set block [ord::get_db_block]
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

# Routing resources
# Metal2 carries the cells' pin access and the SRAM pin rows, and Metal3 the
# other half of it, so they are derated most. Vertical tracks are short,
# since no macro lets one through, so the derating stays light.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
# The rip-up iterations stop at 6. What overflow they leave is mostly at the
# pads' pins, in tiles that the pad cells fill and that no iteration can
# clear, and the rest is small and scattered for the detailed router.
global_route -congestion_iterations 6 -allow_congestion \
  -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair waits for the routed database
# repair_design on the global-route parasitics ran for over 20 minutes
# without finishing its first pass here, so setup and hold are repaired
# after detailed routing, by the ECO stage, on extracted parasitics.

# Antennas wait for the routed database too: here each round of diodes and
# jumpers rerouted about 19,000 nets one at a time, for over 20 minutes.
check_antennas -report_file $reports/5_1_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_design_area

save_stage 5_1_grt
