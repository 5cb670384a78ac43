# Antenna round of the ECO's route, and the parasitics and timing of the
# result, in a session without the global router's routes (flow/eco.tcl)

source [file dirname [info script]]/setup.tcl
load_stage $::env(ECO_FROM)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# One round, as in the route stage (flow/detail_route.tcl): the diodes need
# free sites, so the fill cells make way for them and come back before the
# router runs again.
set route_args [list -output_drc $reports/$::env(ECO_TO)_antenna_drc.rpt -verbose 1]
for {set round 0} {$round < 1 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/$::env(ECO_TO)_antennas.rpt

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/$::env(ECO_TO).spef
read_spef $reports/$::env(ECO_TO).spef
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
save_stage $::env(ECO_TO)
