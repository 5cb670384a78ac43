# Antenna diodes at the SRAMs, global routing and repair on its parasitics

source [file dirname [info script]]/setup.tcl
load_stage 4_3_hold
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# SRAM antenna diodes
# The SRAM abstracts carry no antenna values, so check_antennas cannot see a
# long wire into a macro input or from a macro output to a gate. A diode
# beside each such input and each gate that an SRAM drives protects them.
proc add_diode {iterm name} {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  set diode [odb::dbInst_create $::block $::diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $iterm antenna_sram_$diodes
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          add_diode $sink antenna_sram_$diodes
          incr diodes
        }
      }
    }
  }
}
puts "SRAM antenna diodes: $diodes"
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring

# Routing resources
# Metal2 carries the cells' pin access and the SRAM pin rows, and Metal3 the
# other half of it, so they are derated most.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair on the routed estimate
# Each repair is legalised with the routes kept up to date incrementally.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -skip_buffer_removal -max_utilization 72
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

repair_antennas -iterations 5 -ratio_margin 20
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_design_area

save_stage 5_1_grt
